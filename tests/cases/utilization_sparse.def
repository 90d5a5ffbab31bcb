# Two rows holding two flip-flops, far below the utilization target, for the utilization check's failure case
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 CoreSite 10080 10080 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_core.first_reg sg13g2_sdfrbpq_1 + PLACED ( 10080 10080 ) N ;
    - u_core.second_reg sg13g2_sdfrbpq_1 + PLACED ( 10080 13860 ) FS ;
END COMPONENTS
END DESIGN
