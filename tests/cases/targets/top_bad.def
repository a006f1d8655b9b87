VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdcp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 142000 42000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2575 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 40650 FS DO 2575 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - hub ( 1080 1080 ) ( 10000 40920 ) ;
END REGIONS
COMPONENTS 5 ;
    - g_slice\[0\].u_slice pdcp_slice + FIXED ( 15000 6000 ) N ;
    - g_slice\[1\].u_slice pdcp_slice + FIXED ( 85000 6000 ) N ;
    - u_hub_inv_0 INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_hub_inv_1 INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
