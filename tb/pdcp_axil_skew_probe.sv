// AXI4-Lite slave skew probe

module pdcp_axil_skew_probe (
  input logic       clk_axil,
  input logic       rst_axil,
  input logic       core_down,
  input logic [2:0] state,
  input logic       axil_awready,
  input logic       axil_arready,
  input logic       axil_awvalid,
  input logic       axil_wvalid,
  input logic       axil_arvalid,
  input logic       access_ack,
  input logic       take_write,
  input logic       take_read
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WAIT = 3'd2;
  localparam logic [2:0] DRAIN = 3'd4;

  // The slave's flops see core_down along paths of different delay. This copy
  // stands for a flop that sees it 20 ps after the others.
  logic core_down_late;

  always @(core_down)
    core_down_late <= #20ps core_down;

  // Repeat the slave's decisions with the late copy
  logic accept_free;
  logic take_write_late;
  logic take_read_late;

  assign accept_free = state == IDLE && !axil_awready && !axil_arready && !access_ack;
  assign take_write_late = accept_free && !core_down_late && axil_awvalid && axil_wvalid;
  assign take_read_late = accept_free && !core_down_late && !(axil_awvalid && axil_wvalid) && axil_arvalid;

  initial
    $display("AXI4-Lite skew probe at %m");

  // Compare them at every edge once the port is out of its own reset
  always @(posedge clk_axil) begin
    if (rst_axil === 1'b0 && !$isunknown({core_down, core_down_late, state, accept_free, axil_awvalid,
                                          axil_wvalid, axil_arvalid, take_write, take_read})) begin
      if (take_write != take_write_late)
        split($sformatf("take_write %b, %b with core_down late", take_write, take_write_late));
      if (take_read != take_read_late)
        split($sformatf("take_read %b, %b with core_down late", take_read, take_read_late));
      if (state == WAIT && core_down != core_down_late)
        split($sformatf("the response in WAIT, core_down %b, late %b", core_down, core_down_late));
      if (state == DRAIN && access_ack && core_down != core_down_late)
        split($sformatf("the step out of DRAIN, core_down %b, late %b", core_down, core_down_late));
    end
  end

  function automatic void split(string what);
    pdcp_tb.model.fail($sformatf("AXI4-Lite slave flops 20 ps apart disagree at the clk_axil edge at %0.3f ns: %s",
                                 $realtime, what));
  endfunction

endmodule

// Leave the probe out of builds that define FUNCTIONAL, as the sign-off
// command's bench, gate-level and mutant builds do, because those must see the
// design at its ports alone.
`ifndef FUNCTIONAL
bind pdcp_axil_slave pdcp_axil_skew_probe u_skew_probe (
  .clk_axil     (clk_axil),
  .rst_axil     (rst_axil),
  .core_down    (core_down),
  .state        (state),
  .axil_awready (axil_awready),
  .axil_arready (axil_arready),
  .axil_awvalid (axil_awvalid),
  .axil_wvalid  (axil_wvalid),
  .axil_arvalid (axil_arvalid),
  .access_ack   (access_ack),
  .take_write   (take_write),
  .take_read    (take_read)
);
`endif
