VERSION 5.8 ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -36 ) ( 36 36 )
        + PLACED ( 0 5000 ) N ;
END PINS
COMPONENTS 2 ;
    - a BUFx2_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
    - b BUFx2_ASAP7_75t_R + PLACED ( 22000 12000 ) N ;
END COMPONENTS
NETS 2 ;
    - in ( PIN in ) ( a A ) + USE SIGNAL
      + ROUTED M2 ( 0 5000 ) ( 2000 * ) ;
    - x ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 2500 12100 ) ( 22000 * ) ;
END NETS
END DESIGN
