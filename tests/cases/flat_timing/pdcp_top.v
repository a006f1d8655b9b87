// Small top with two slices for the flat timing cases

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

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk_core), .D(data_in), .QN(launch_n));
  pdcp_slice u_slice0 (.clk_core(clk_core), .d_in(launch_n), .q_out(slice0_q));
  pdcp_slice u_slice1 (.clk_core(clk_core), .d_in(launch_n), .q_out(slice1_q));
  AND2x2_ASAP7_75t_R merge_gate (.A(slice0_q), .B(slice1_q), .Y(merge));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_core), .D(merge), .QN(data_out));
  DFFHQNx1_ASAP7_75t_R axil_state (.CLK(clk_axil), .D(axil_n), .QN(axil_n));
endmodule
