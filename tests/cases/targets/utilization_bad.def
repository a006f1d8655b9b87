VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdcp_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - bank test_block + FIXED ( 540 540 ) N ;
    - repeater_0 BUFx24_ASAP7_75t_SL ;
    - repeater_1 BUFx24_ASAP7_75t_SL ;
    - repeater_2 BUFx24_ASAP7_75t_SL ;
    - repeater_3 BUFx24_ASAP7_75t_SL ;
    - repeater_4 BUFx24_ASAP7_75t_SL ;
    - repeater_5 BUFx24_ASAP7_75t_SL ;
    - repeater_6 BUFx24_ASAP7_75t_SL ;
    - repeater_7 BUFx24_ASAP7_75t_SL ;
    - repeater_8 BUFx24_ASAP7_75t_SL ;
    - repeater_9 BUFx24_ASAP7_75t_SL ;
    - repeater_10 BUFx24_ASAP7_75t_SL ;
    - repeater_11 BUFx24_ASAP7_75t_SL ;
    - repeater_12 BUFx24_ASAP7_75t_SL ;
END COMPONENTS
END DESIGN
