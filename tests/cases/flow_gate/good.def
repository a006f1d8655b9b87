VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gate_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 50000 ) ;
COMPONENTS 3 ;
    - first DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 3240 ) N ;
    - last DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 5400 ) N ;
    - left fakeram7_256x32 + FIXED ( 1080 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - a_in + NET a_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 13164 42 ) N ;
    - a_out + NET a_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14028 42 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 43596 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 5 ;
    - a_in ( PIN a_in ) ( first D ) + USE SIGNAL ;
    - a_out ( PIN a_out ) ( last QN ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( left clk ) ( last CLK ) ( first CLK ) + USE SIGNAL ;
    - q_in ( left we_in ) ( left wd_in[9] ) ( left wd_in[8] ) ( left wd_in[7] ) ( left wd_in[6] ) ( left wd_in[5] ) ( left wd_in[4] )
      ( left wd_in[3] ) ( left wd_in[31] ) ( left wd_in[30] ) ( left wd_in[2] ) ( left wd_in[29] ) ( left wd_in[28] ) ( left wd_in[27] ) ( left wd_in[26] )
      ( left wd_in[25] ) ( left wd_in[24] ) ( left wd_in[23] ) ( left wd_in[22] ) ( left wd_in[21] ) ( left wd_in[20] ) ( left wd_in[1] ) ( left wd_in[19] )
      ( left wd_in[18] ) ( left wd_in[17] ) ( left wd_in[16] ) ( left wd_in[15] ) ( left wd_in[14] ) ( left wd_in[13] ) ( left wd_in[12] ) ( left wd_in[11] )
      ( left wd_in[10] ) ( left wd_in[0] ) ( left ce_in ) ( left addr_in[7] ) ( left addr_in[6] ) ( left addr_in[5] ) ( left addr_in[4] ) ( left addr_in[3] )
      ( left addr_in[2] ) ( left addr_in[1] ) ( left addr_in[0] ) ( first QN ) + USE SIGNAL ;
    - rd[0] ( left rd_out[0] ) ( last D ) + USE SIGNAL ;
END NETS
END DESIGN
