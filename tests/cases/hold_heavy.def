# A few placed cells of which hold repair added a tenth of the area, for the hold area check's failure case
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 9 ;
    - u_core.u_unit.value_reg sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_core.u_unit._101_ sg13g2_nand2_1 + PLACED ( 20000 0 ) N ;
    - u_core.u_unit._102_ sg13g2_inv_1 + PLACED ( 22000 0 ) N ;
    - u_core.u_unit.hold_q_reg sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - hold1 sg13g2_buf_1 + PLACED ( 20000 3780 ) FS ;
    - hold2 sg13g2_buf_1 + PLACED ( 22400 3780 ) FS ;
    - u_core.u_unit._103_ sg13g2_dlygate4sd3_1 + PLACED ( 25000 3780 ) FS ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 30000 0 ) N ;
    - FILLER_0_1 sg13g2_decap_8 + PLACED ( 30000 3780 ) FS ;
END COMPONENTS
END DESIGN
