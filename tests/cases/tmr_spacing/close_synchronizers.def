VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN roc_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 15 ;
- u_core.u_builder.u_state.g_copy\[0\].u_copy/copy_q\[0\] sg13g2_dfrbpq_1 + PLACED ( 20000 20000 ) N ;
- u_core.u_builder.u_state.g_copy\[0\].u_copy/u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 20000 23780 ) FS ;
- u_core.u_builder.u_state.g_copy\[1\].u_copy/copy_q\[0\] sg13g2_dfrbpq_1 + PLACED ( 60000 20000 ) N ;
- u_core.u_builder.u_state.g_copy\[1\].u_copy/u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 60000 23780 ) FS ;
- u_core.u_builder.u_state.g_copy\[2\].u_copy/copy_q\[0\] sg13g2_dfrbpq_1 + PLACED ( 100000 20000 ) N ;
- u_core.u_builder.u_state.g_copy\[2\].u_copy/u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 100000 23780 ) FS ;
- u_core.u_queue.u_read_sync/u_sync_copy0/stage1\[0\] sg13g2_dfrbpq_1 + PLACED ( 20000 100000 ) N ;
- u_core.u_queue.u_read_sync/u_sync_copy1/stage1\[0\] sg13g2_dfrbpq_1 + PLACED ( 36960 100000 ) N ;
- u_core.u_queue.u_read_sync/u_sync_copy2/stage1\[0\] sg13g2_dfrbpq_1 + PLACED ( 100000 100000 ) N ;
- u_core.u_clocks.g_reset\[0\].u_core_reset/stage1 sg13g2_dfrbpq_1 + PLACED ( 20000 160000 ) N ;
- u_core.u_clocks.g_reset\[1\].u_core_reset/stage1 sg13g2_dfrbpq_1 + PLACED ( 60000 160000 ) N ;
- u_core.u_clocks.g_reset\[2\].u_core_reset/stage1 sg13g2_dfrbpq_1 + PLACED ( 100000 160000 ) N ;
- u_core.u_clocks.g_reset\[0\].u_bunch_reset/stage1 sg13g2_dfrbpq_1 + PLACED ( 20000 180000 ) N ;
- u_core.u_clocks.g_reset\[1\].u_bunch_reset/stage1 sg13g2_dfrbpq_1 + PLACED ( 60000 180000 ) N ;
- u_core.u_clocks.g_reset\[2\].u_bunch_reset/stage1 sg13g2_dfrbpq_1 + PLACED ( 100000 180000 ) N ;
END COMPONENTS
END DESIGN
