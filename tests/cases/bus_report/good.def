VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdcp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 20 ;
    - g_slice\[0\].u_slice pdcp_slice + PLACED ( 20000 30000 ) N ;
    - u_ing_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 25000 ) N ;
    - u_ing_rep BUFx2_ASAP7_75t_R + PLACED ( 20000 25000 ) N ;
    - u_a_cmd_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 20000 ) N ;
    - u_a_ack_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 19000 ) N ;
    - g_column\[0\].u_east_a/out_bus\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 25000 20000 ) N ;
    - g_column\[0\].u_east_a/out_bus\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 26000 20000 ) N ;
    - g_column\[0\].g_pair.u_pair_a/_0_ OR2x2_ASAP7_75t_R + PLACED ( 24000 22000 ) N ;
    - g_column\[0\].u_west_a/out_bus\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 24000 21000 ) N ;
    - u_a_out_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 21000 ) N ;
    - u_b_cmd_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 55000 ) N ;
    - u_b_ack_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 56000 ) N ;
    - g_column\[0\].u_east_b/out_bus\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 45000 55000 ) N ;
    - g_column\[0\].u_east_b/out_bus\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 46000 55000 ) N ;
    - g_column\[0\].g_pair.u_pair_b/_0_ OR2x2_ASAP7_75t_R + PLACED ( 55000 55000 ) N ;
    - g_column\[0\].u_west_b/out_bus\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 54000 56000 ) N ;
    - u_b_out_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 57000 ) N ;
    - u_rst_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 26000 ) N ;
    - u_clk_buf BUFx2_ASAP7_75t_R + PLACED ( 80000 5000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -50 0 ) ( 50 100 )
        + PLACED ( 90000 0 ) N ;
END PINS
NETS 20 ;
    - n_ing_q ( u_ing_flop QN ) ( u_ing_rep A ) + USE SIGNAL
      + ROUTED M4 ( 1500 25100 ) ( 20000 * ) ;
    - n_ing ( u_ing_rep Y ) ( g_slice\[0\].u_slice ing_valid ) + USE SIGNAL
      + ROUTED M4 ( 20100 25100 ) ( 42050 * )
      NEW M5 ( 42050 25100 ) ( * 30000 )
      NEW M4 ( 42050 25100 ) VIA45 ;
    - n_a_cmd_q ( u_a_cmd_flop QN ) ( g_column\[0\].u_east_a/out_bus\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M6 ( 1500 20100 ) ( 25000 * ) ;
    - n_a_cmd ( g_column\[0\].u_east_a/out_bus\[0\]$_DFF_P_ QN ) ( g_slice\[0\].u_slice a_cmd_valid ) + USE SIGNAL
      + ROUTED M7 ( 25100 20100 ) ( * 30000 ) ;
    - n_a_ack_q ( u_a_ack_flop QN ) ( g_column\[0\].u_east_a/out_bus\[1\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M6 ( 1500 19100 ) ( 26000 * ) ;
    - n_a_ack ( g_column\[0\].u_east_a/out_bus\[1\]$_DFF_P_ QN ) ( g_slice\[0\].u_slice a_ack_valid ) + USE SIGNAL
      + ROUTED M7 ( 26100 20100 ) ( * 30000 ) ;
    - n_a_out ( g_slice\[0\].u_slice a_out_valid ) ( g_column\[0\].g_pair.u_pair_a/_0_ A ) + USE SIGNAL
      + ROUTED M7 ( 25050 30000 ) ( * 22000 ) ;
    - n_a_pair ( g_column\[0\].g_pair.u_pair_a/_0_ Y ) ( g_column\[0\].u_west_a/out_bus\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M4 ( 24100 22000 ) ( * 21000 ) ;
    - n_a_west ( g_column\[0\].u_west_a/out_bus\[0\]$_DFF_P_ QN ) ( u_a_out_flop D ) + USE SIGNAL
      + ROUTED M6 ( 24000 21100 ) ( 1500 * ) ;
    - n_b_cmd_q ( u_b_cmd_flop QN ) ( g_column\[0\].u_east_b/out_bus\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M6 ( 1500 55100 ) ( 45000 * ) ;
    - n_b_cmd ( g_column\[0\].u_east_b/out_bus\[0\]$_DFF_P_ QN ) ( g_slice\[0\].u_slice b_cmd_valid ) + USE SIGNAL
      + ROUTED M7 ( 50000 55100 ) ( * 30000 ) ;
    - n_b_ack_q ( u_b_ack_flop QN ) ( g_column\[0\].u_east_b/out_bus\[1\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M6 ( 1500 56100 ) ( 46000 * ) ;
    - n_b_ack ( g_column\[0\].u_east_b/out_bus\[1\]$_DFF_P_ QN ) ( g_slice\[0\].u_slice b_ack_valid ) + USE SIGNAL
      + ROUTED M7 ( 51000 55100 ) ( * 30000 ) ;
    - n_b_out ( g_slice\[0\].u_slice b_out_valid ) ( g_column\[0\].g_pair.u_pair_b/_0_ A ) + USE SIGNAL
      + ROUTED M7 ( 55050 30000 ) ( * 55000 ) ;
    - n_b_pair ( g_column\[0\].g_pair.u_pair_b/_0_ Y ) ( g_column\[0\].u_west_b/out_bus\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M4 ( 55000 55100 ) ( 54000 * ) ;
    - n_b_west ( g_column\[0\].u_west_b/out_bus\[0\]$_DFF_P_ QN ) ( u_b_out_flop D ) + USE SIGNAL
      + ROUTED M6 ( 54000 56100 ) ( 1500 * ) ;
    - n_rst ( u_rst_flop QN ) ( g_slice\[0\].u_slice rst_core ) + USE SIGNAL
      + ROUTED M4 ( 40100 26100 ) ( 41050 * )
      NEW M5 ( 41050 26100 ) ( * 30000 ) ;
    - clk_core ( PIN clk_core ) ( u_clk_buf A ) + USE CLOCK
      + ROUTED M5 ( 90000 0 ) ( * 5000 )
      NEW M4 ( 90000 5000 ) ( 80000 * ) ;
    - n_clk ( u_clk_buf Y ) ( g_slice\[0\].u_slice clk_core ) ( u_ing_flop CLK ) ( u_rst_flop CLK ) + USE CLOCK
      + ROUTED M6 ( 80100 5000 ) ( 40050 * )
      NEW M5 ( 40050 5000 ) ( * 30000 ) ;
END NETS
END DESIGN
