VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700000 50000 ) ;
COMPONENTS 3 ;
- port_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 10800 ) N ;
- middle_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 10800 ) N ;
- last_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 650000 10800 ) N ;
END COMPONENTS
PINS 3 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 4000 0 ) N ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 8000 0 ) N ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12000 0 ) N ;
END PINS
NETS 5 ;
- clk_core ( PIN clk_core ) ( port_flop CLK ) ( middle_flop CLK ) ( last_flop CLK ) ;
- data_in ( PIN data_in ) ( port_flop D ) ;
- data_out ( last_flop QN ) ( PIN data_out ) ;
- port_flop_q ( port_flop QN ) ( middle_flop D ) ;
- middle_flop_q ( middle_flop QN ) ( last_flop D ) ;
END NETS
END DESIGN
