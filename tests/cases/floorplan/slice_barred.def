VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdcp_slice ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 22720 49000 ) ;

COMPONENTS 15 ;
- sram_link_a fakeram7_256x32 + PLACED ( 0 7000 ) FN ;
- sram_link_b fakeram7_256x32 + PLACED ( 14360 7000 ) N ;
- hold_buffer HB1xp67_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
- chain0_stage0_reg SDFHx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
- chain0_stage1_reg SDFHx1_ASAP7_75t_R + PLACED ( 3500 0 ) N ;
- chain0_stage2_reg SDFHx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
- chain1_stage0_reg SDFHx1_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
- chain1_stage1_reg SDFHx1_ASAP7_75t_R + PLACED ( 8500 0 ) N ;
- chain1_stage2_reg SDFHx1_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
- chain2_stage0_reg SDFHx1_ASAP7_75t_R + PLACED ( 2000 540 ) N ;
- chain2_stage1_reg SDFHx1_ASAP7_75t_R + PLACED ( 3500 540 ) N ;
- chain2_stage2_reg SDFHx1_ASAP7_75t_R + PLACED ( 5000 540 ) N ;
- chain3_stage0_reg SDFHx1_ASAP7_75t_R + PLACED ( 7000 540 ) N ;
- chain3_stage1_reg SDFHx1_ASAP7_75t_R + PLACED ( 8500 540 ) N ;
- chain3_stage2_reg SDFHx1_ASAP7_75t_R + PLACED ( 10000 540 ) N ;
END COMPONENTS

PINS 13 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 11000 0 ) N ;
- rst_core + NET rst_core + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 12000 0 ) N ;
- ing_valid + NET ing_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 13000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 14000 0 ) N ;
- scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 15000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 2000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 16000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 3000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 17000 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 4000 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 18000 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 5000 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -18 0 ) ( 18 100 ) + PLACED ( 19000 0 ) N ;
END PINS

NETS 21 ;
- clk_core ( PIN clk_core ) ( chain0_stage0_reg CLK ) ( chain0_stage1_reg CLK ) ( chain0_stage2_reg CLK ) ( chain1_stage0_reg CLK ) ( chain1_stage1_reg CLK ) ( chain1_stage2_reg CLK ) ( chain2_stage0_reg CLK ) ( chain2_stage1_reg CLK ) ( chain2_stage2_reg CLK ) ( chain3_stage0_reg CLK ) ( chain3_stage1_reg CLK ) ( chain3_stage2_reg CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( chain0_stage0_reg SE ) ( chain0_stage1_reg SE ) ( chain0_stage2_reg SE ) ( chain1_stage0_reg SE ) ( chain1_stage1_reg SE ) ( chain1_stage2_reg SE ) ( chain2_stage0_reg SE ) ( chain2_stage1_reg SE ) ( chain2_stage2_reg SE ) ( chain3_stage0_reg SE ) ( chain3_stage1_reg SE ) ( chain3_stage2_reg SE ) ;
- scan_mode ( PIN scan_mode ) ;
- rst_core ( PIN rst_core ) ;
- ing_valid ( PIN ing_valid ) ;
- scan_in[0] ( PIN scan_in[0] ) ( chain0_stage0_reg SI ) ;
- chain0_q0 ( chain0_stage0_reg QN ) ( chain0_stage1_reg SI ) ;
- chain0_q1 ( chain0_stage1_reg QN ) ( chain0_stage2_reg SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( chain0_stage2_reg QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( chain1_stage0_reg SI ) ;
- chain1_q0 ( chain1_stage0_reg QN ) ( chain1_stage1_reg SI ) ;
- chain1_q1 ( chain1_stage1_reg QN ) ( chain1_stage2_reg SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( chain1_stage2_reg QN ) ;
- scan_in[2] ( PIN scan_in[2] ) ( chain2_stage0_reg SI ) ;
- chain2_q0 ( chain2_stage0_reg QN ) ( chain2_stage1_reg SI ) ;
- chain2_q1 ( chain2_stage1_reg QN ) ( chain2_stage2_reg SI ) ;
- scan_out[2] ( PIN scan_out[2] ) ( chain2_stage2_reg QN ) ;
- scan_in[3] ( PIN scan_in[3] ) ( chain3_stage0_reg SI ) ;
- chain3_q0 ( chain3_stage0_reg QN ) ( chain3_stage1_reg SI ) ;
- chain3_q1 ( chain3_stage1_reg QN ) ( chain3_stage2_reg SI ) ;
- scan_out[3] ( PIN scan_out[3] ) ( chain3_stage2_reg QN ) ;
END NETS

SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M6 576 + SHAPE STRIPE ( 0 2000 ) ( 22720 2000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M6 576 + SHAPE STRIPE ( 0 4500 ) ( 22720 4500 ) ;
END SPECIALNETS

END DESIGN
