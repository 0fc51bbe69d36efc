VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN roc_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 3 ;
- u_first sg13g2_buf_1 + PLACED ( 10080 11340 ) N ;
- u_second sg13g2_buf_1 + PLACED ( 50400 11340 ) N ;
- u_third sg13g2_buf_1 + PLACED ( 80160 11340 ) N ;
END COMPONENTS
NETS 2 ;
- low_net ( u_second X ) ( u_third A )
  + ROUTED Metal3 ( 52000 30030 ) ( 82000 * ) ;
- high_net ( u_first X ) ( u_second A )
  + ROUTED TopMetal1 ( 12000 50000 ) ( 52000 * ) ;
END NETS
END DESIGN
