// Acknowledgment latency monitor

module pdcp_ack_monitor;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLICES = 6;
  localparam int ENTRIES = 256;
  localparam int GIVE_UP = 32;

  // Pending bits of every entry, by leg and slice
  wire [ENTRIES-1:0] pending [2][SLICES];

`ifdef PDCP_ACK_PROBES
  `include "pdcp_ack_probes.svh"
`else
  for (genvar s = 0; s < SLICES; s++) begin : g_probe
    assign pending[0][s] = pdcp_tb.dut.g_slice[s].u_slice.entries.pend_a;
    assign pending[1][s] = pdcp_tb.dut.g_slice[s].u_slice.entries.pend_b;
  end
`endif

  typedef struct {
    int leg;
    int slice;
    int entry;
    longint taken;
  } report_t;

  report_t open_reports[$];
  int counted [2][SLICES];
  int fastest [2][SLICES];
  int slowest [2][SLICES];
  int lost;
  longint sample;
  real period_ns;

  // Sample between the bench's drive at the falling edge and the next rising edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9524;
    foreach (counted[leg, slice]) begin
      counted[leg][slice] = 0;
      fastest[leg][slice] = -1;
      slowest[leg][slice] = -1;
    end
    forever begin
      @(negedge pdcp_tb.clk_core);
      #(period_ns / 4.0);
      sample++;
      close_reports();
      open_report(0, pdcp_tb.lega_ack_valid, pdcp_tb.lega_ack_ready, pdcp_tb.lega_ack);
      open_report(1, pdcp_tb.legb_ack_valid, pdcp_tb.legb_ack_ready, pdcp_tb.legb_ack);
    end
  end

  // Time a report that finds its leg pending
  function automatic void open_report(int leg, logic valid, logic ready, logic [15:0] word);
    report_t report;
    if (valid !== 1'b1 || ready !== 1'b1)
      return;
    if (word[4:3] != 2'd1 && word[4:3] != 2'd2)
      return;
    if (word[15:13] >= SLICES)
      return;
    if (pending[leg][word[15:13]][word[12:5]] !== 1'b1)
      return;
    report.leg = leg;
    report.slice = word[15:13];
    report.entry = word[12:5];
    report.taken = sample;
    open_reports.push_back(report);
  endfunction

  // Count the rising edges until the pending bit falls
  function automatic void close_reports();
    int latency;
    for (int i = open_reports.size() - 1; i >= 0; i--) begin
      latency = int'(sample - open_reports[i].taken);
      if (pending[open_reports[i].leg][open_reports[i].slice][open_reports[i].entry] === 1'b0) begin
        counted[open_reports[i].leg][open_reports[i].slice]++;
        if (fastest[open_reports[i].leg][open_reports[i].slice] < 0
            || latency < fastest[open_reports[i].leg][open_reports[i].slice])
          fastest[open_reports[i].leg][open_reports[i].slice] = latency;
        if (latency > slowest[open_reports[i].leg][open_reports[i].slice])
          slowest[open_reports[i].leg][open_reports[i].slice] = latency;
        open_reports.delete(i);
      end else if (latency > GIVE_UP) begin
        lost++;
        $display("ACK leg %s slice %0d entry %0d: no change of state %0d cycles after the report",
                 open_reports[i].leg ? "B" : "A", open_reports[i].slice, open_reports[i].entry, GIVE_UP);
        open_reports.delete(i);
      end
    end
  endfunction

  final begin
    int worst;
    worst = -1;
    foreach (counted[leg, slice]) begin
      $display("ACK leg %s slice %0d: %0d reports, latency %0d to %0d cycles", leg ? "B" : "A", slice,
               counted[leg][slice], fastest[leg][slice], slowest[leg][slice]);
      if (slowest[leg][slice] > worst)
        worst = slowest[leg][slice];
    end
    $display("ACK lost %0d", lost);
    $display("FIGURE ack_latency_cycles %0d", worst);
  end

endmodule
