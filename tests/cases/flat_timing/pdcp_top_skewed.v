// Small top whose second slice takes its clock through a chain of buffers

module pdcp_top (clk_core, clk_axil, data_in, data_out);
  input clk_core;
  input clk_axil;
  input data_in;
  output data_out;

  wire launch_n;
  wire slice0_q;
  wire slice1_q;
  wire merge;
  wire axil_n;
  wire slice1_clock_0;
  wire slice1_clock_1;
  wire slice1_clock_2;
  wire slice1_clock_3;
  wire slice1_clock_4;
  wire slice1_clock_5;
  wire slice1_clock_6;
  wire slice1_clock_7;
  wire slice1_clock_8;
  wire slice1_clock_9;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk_core), .D(data_in), .QN(launch_n));
  pdcp_slice u_slice0 (.clk_core(clk_core), .d_in(launch_n), .q_out(slice0_q));
  BUFx2_ASAP7_75t_R skew_buf_0 (.A(clk_core), .Y(slice1_clock_0));
  BUFx2_ASAP7_75t_R skew_buf_1 (.A(slice1_clock_0), .Y(slice1_clock_1));
  BUFx2_ASAP7_75t_R skew_buf_2 (.A(slice1_clock_1), .Y(slice1_clock_2));
  BUFx2_ASAP7_75t_R skew_buf_3 (.A(slice1_clock_2), .Y(slice1_clock_3));
  BUFx2_ASAP7_75t_R skew_buf_4 (.A(slice1_clock_3), .Y(slice1_clock_4));
  BUFx2_ASAP7_75t_R skew_buf_5 (.A(slice1_clock_4), .Y(slice1_clock_5));
  BUFx2_ASAP7_75t_R skew_buf_6 (.A(slice1_clock_5), .Y(slice1_clock_6));
  BUFx2_ASAP7_75t_R skew_buf_7 (.A(slice1_clock_6), .Y(slice1_clock_7));
  BUFx2_ASAP7_75t_R skew_buf_8 (.A(slice1_clock_7), .Y(slice1_clock_8));
  BUFx2_ASAP7_75t_R skew_buf_9 (.A(slice1_clock_8), .Y(slice1_clock_9));
  pdcp_slice u_slice1 (.clk_core(slice1_clock_9), .d_in(launch_n), .q_out(slice1_q));
  AND2x2_ASAP7_75t_R merge_gate (.A(slice0_q), .B(slice1_q), .Y(merge));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_core), .D(merge), .QN(data_out));
  DFFHQNx1_ASAP7_75t_R axil_state (.CLK(clk_axil), .D(axil_n), .QN(axil_n));
endmodule
