VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN roc_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 420000 60000 ) ;
ROW ROW_0 CoreSite 10080 10080 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 17640 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 21420 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 25200 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 28980 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 32760 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 36540 FS DO 833 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 40320 N DO 833 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 44100 FS DO 833 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
- u_core.u_builder.state_q\[0\] sg13g2_dfrbpq_1 + PLACED ( 10080 10080 ) N ;
- u_core.u_builder.state_q\[1\] sg13g2_dfrbpq_1 + PLACED ( 30240 10080 ) N ;
- u_core.u_builder.next_state sg13g2_nand2_1 + PLACED ( 50400 10080 ) N ;
- u_core.u_builder.u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 70080 10080 ) N ;
END COMPONENTS
END DESIGN
