VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdcp_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 204336 111780 ) ;
COMPONENTS 11 ;
    - payload\[0\].bank.macro fakeram_256x128 + FIXED ( 540 27216 ) FN ;
    - payload\[1\].bank.macro fakeram_256x128 + FIXED ( 45934 27216 ) N ;
    - payload\[2\].bank.macro fakeram_256x128 + FIXED ( 62654 27216 ) FN ;
    - payload\[3\].bank.macro fakeram_256x128 + FIXED ( 108048 27216 ) N ;
    - descriptors.macro fakeram_256x64 + FIXED ( 124768 69216 ) FN ;
    - links.macro fakeram7_256x32 ;
    - timers.macro fakeram7_64x256 + FIXED ( 170162 64416 ) N ;
    - repeater_0 BUFx24_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - repeater_1 BUFx24_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - spine_inv INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
END DESIGN
