VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdcp_top ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 80000 76000 ) ;

COMPONENTS 8 ;
- g_slice\[0\].u_slice pdcp_slice + PLACED ( 40000 46000 ) N ;
- g_slice\[1\].u_slice pdcp_slice + PLACED ( 40000 12000 ) FS ;
- u_hub.chain8_reg SDFHx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
- u_hub.chain9_reg SDFHx1_ASAP7_75t_R + PLACED ( 4000 2000 ) N ;
- u_hub.chain10_reg SDFHx1_ASAP7_75t_R + PLACED ( 6000 2000 ) N ;
- u_axil.chain11_reg SDFHx1_ASAP7_75t_R + PLACED ( 8000 2000 ) N ;
- u_core_reset_sync.stage_n_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 76000 2000 ) N ;
- clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 74000 2000 ) N ;
END COMPONENTS

PINS 34 ;
- pdcp_valid + NET pdcp_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 60000 ) N ;
- lega_valid + NET lega_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 50000 ) N ;
- axil_awvalid + NET axil_awvalid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 40000 ) N ;
- legb_valid + NET legb_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -18 -100 ) ( 18 0 ) + PLACED ( 10000 76000 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 72000 0 ) N ;
- clk_axil + NET clk_axil + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 74000 0 ) N ;
- rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -100 -12 ) ( 0 12 ) + PLACED ( 80000 5000 ) N ;
- rst_axil_n + NET rst_axil_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -100 -12 ) ( 0 12 ) + PLACED ( 80000 8000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 54000 0 ) N ;
- scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 54500 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 55000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 61000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 55500 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 61500 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 56000 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 62000 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 56500 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 62500 0 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 57000 0 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 63000 0 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 57500 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 63500 0 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 58000 0 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 64000 0 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 58500 0 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 64500 0 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 59000 0 ) N ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 65000 0 ) N ;
- scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 59500 0 ) N ;
- scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 65500 0 ) N ;
- scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 60000 0 ) N ;
- scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 66000 0 ) N ;
- scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 60000 0 ) N ;
- scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 66000 0 ) N ;
END PINS

NETS 36 ;
- clk_core ( PIN clk_core ) ( clock_buffer A ) ;
- clk_core_tree ( clock_buffer Y ) ( g_slice\[0\].u_slice clk_core ) ( g_slice\[1\].u_slice clk_core ) ( u_hub.chain8_reg CLK ) ( u_hub.chain9_reg CLK ) ( u_hub.chain10_reg CLK ) ( u_core_reset_sync.stage_n_reg\[0\] CLK ) + USE CLOCK ;
- clk_axil ( PIN clk_axil ) ( u_axil.chain11_reg CLK ) + USE CLOCK ;
- rst_core_n ( PIN rst_core_n ) ( u_core_reset_sync.stage_n_reg\[0\] D ) ;
- rst_axil_n ( PIN rst_axil_n ) ;
- scan_en ( PIN scan_en ) ( u_hub.chain8_reg SE ) ( u_hub.chain9_reg SE ) ( u_hub.chain10_reg SE ) ( u_axil.chain11_reg SE ) ;
- scan_mode ( PIN scan_mode ) ;
- pdcp_valid ( PIN pdcp_valid ) ;
- lega_valid ( PIN lega_valid ) ;
- axil_awvalid ( PIN axil_awvalid ) ;
- legb_valid ( PIN legb_valid ) ;
- scan_in[0] ( PIN scan_in[0] ) ( g_slice\[0\].u_slice scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ( g_slice\[0\].u_slice scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( g_slice\[0\].u_slice scan_in[1] ) ;
- scan_out[1] ( PIN scan_out[1] ) ( g_slice\[0\].u_slice scan_out[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ( g_slice\[0\].u_slice scan_in[2] ) ;
- scan_out[2] ( PIN scan_out[2] ) ( g_slice\[0\].u_slice scan_out[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ( g_slice\[0\].u_slice scan_in[3] ) ;
- scan_out[3] ( PIN scan_out[3] ) ( g_slice\[0\].u_slice scan_out[3] ) ;
- scan_in[4] ( PIN scan_in[4] ) ( g_slice\[1\].u_slice scan_in[0] ) ;
- scan_out[4] ( PIN scan_out[4] ) ( g_slice\[1\].u_slice scan_out[0] ) ;
- scan_in[5] ( PIN scan_in[5] ) ( g_slice\[1\].u_slice scan_in[1] ) ;
- scan_out[5] ( PIN scan_out[5] ) ( g_slice\[1\].u_slice scan_out[1] ) ;
- scan_in[6] ( PIN scan_in[6] ) ( g_slice\[1\].u_slice scan_in[2] ) ;
- scan_out[6] ( PIN scan_out[6] ) ( g_slice\[1\].u_slice scan_out[2] ) ;
- scan_in[7] ( PIN scan_in[7] ) ( g_slice\[1\].u_slice scan_in[3] ) ;
- scan_out[7] ( PIN scan_out[7] ) ( g_slice\[1\].u_slice scan_out[3] ) ;
- scan_in[8] ( PIN scan_in[8] ) ( u_hub.chain8_reg SI ) ;
- scan_out[8] ( PIN scan_out[8] ) ( u_hub.chain8_reg QN ) ;
- scan_in[9] ( PIN scan_in[9] ) ( u_hub.chain9_reg SI ) ;
- sync_scan ( u_hub.chain9_reg QN ) ( u_core_reset_sync.stage_n_reg\[0\] SI ) ;
- scan_out[9] ( PIN scan_out[9] ) ( u_core_reset_sync.stage_n_reg\[0\] QN ) ;
- scan_in[10] ( PIN scan_in[10] ) ( u_hub.chain10_reg SI ) ;
- scan_out[10] ( PIN scan_out[10] ) ( u_hub.chain10_reg QN ) ;
- scan_in[11] ( PIN scan_in[11] ) ( u_axil.chain11_reg SI ) ;
- scan_out[11] ( PIN scan_out[11] ) ( u_axil.chain11_reg QN ) ;
END NETS

SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M8 1600 + SHAPE STRIPE ( 0 20000 ) ( 80000 20000 )
  NEW M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 76000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M8 1600 + SHAPE STRIPE ( 0 50000 ) ( 80000 50000 )
  NEW M9 1600 + SHAPE STRIPE ( 30000 0 ) ( 30000 76000 ) ;
END SPECIALNETS

END DESIGN
