// weta-PDCP top-level testbench

module pdcp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pdcp_ref_pkg::*;
  import pdcp_agent_pkg::*;

  localparam int RESET_WINDOW = RESET_ACT;
  localparam int AXIL_RESET_WINDOW = 2;
  localparam int AXIL_RESTART_LIMIT = 4;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXIL_RESET_CYCLES = 16;

  // With scan_mode high the core reset skips its two synchronizer stages
  localparam int SCAN_RESET_LEAVE = RESET_WINDOW - 2;

  // Four turns of the 64-row timer wheel and one tick. A pass of the wheel sweep holds every entry at
  // once, so the timer outlasts its 256 ticks. An SDU allocated in the frame of a row scan took its
  // start tick before that tick advanced, so this timer ends in the row being scanned.
  localparam int WHEEL_SWEEP_TIMER = 257;

  // One turn of the wheel and one tick, so that an SDU allocated in the frame of a row scan expires
  // at the very next scan of that row. Its bit must then come from the scan's merge.
  localparam int WINDOW_SWEEP_TIMER = 65;

  // Long enough to fill, drop and refill every entry within one tick
  localparam int STALE_ROW_TICK = 7424;

  // ====================================================================
  // Clocks and resets

  real period_ns;
  logic clk_core;
  logic clk_axil;
  logic rst_core_n;
  logic rst_axil_n;
  logic scan_mode;

  initial begin
    clk_core = 1'b0;
    clk_axil = 1'b0;
    rst_core_n = 1'b0;
    rst_axil_n = 1'b0;
    scan_mode = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9524;
    // Toggle clk_axil on every rising clk_core edge, in the same time step, so the two stay aligned.
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axil = ~clk_axil;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // ====================================================================
  // Design

  logic pdcp_valid;
  logic pdcp_ready;
  logic [127:0] pdcp_data;
  logic [47:0] pdcp_desc;
  logic pdcp_last;
  logic [3:0] pdcp_bytes;
  logic pdcp_handle_valid;
  logic [10:0] pdcp_handle;
  logic pdcp_free_valid;
  logic pdcp_free_ready;
  logic [10:0] pdcp_free_handle;
  logic [1:0] pdcp_free_cause;

  logic lega_req_valid;
  logic lega_req_ready;
  logic [31:0] lega_req;
  logic lega_valid;
  logic [127:0] lega_data;
  logic [1:0] lega_kind;
  logic lega_last;
  logic lega_end;
  logic [3:0] lega_bytes;
  logic [9:0] lega_token;
  logic lega_credit;
  logic lega_ack_valid;
  logic lega_ack_ready;
  logic [15:0] lega_ack;
  logic lega_notice_valid;
  logic [10:0] lega_notice_handle;

  logic legb_req_valid;
  logic legb_req_ready;
  logic [31:0] legb_req;
  logic legb_valid;
  logic [127:0] legb_data;
  logic [1:0] legb_kind;
  logic legb_last;
  logic legb_end;
  logic [3:0] legb_bytes;
  logic [9:0] legb_token;
  logic legb_credit;
  logic legb_ack_valid;
  logic legb_ack_ready;
  logic [15:0] legb_ack;
  logic legb_notice_valid;
  logic [10:0] legb_notice_handle;

  logic axil_awvalid;
  logic axil_awready;
  logic [11:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [11:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  pdcp_top dut (
    .clk_core           (clk_core),
    .clk_axil           (clk_axil),
    .rst_core_n         (rst_core_n),
    .rst_axil_n         (rst_axil_n),
    .pdcp_valid         (pdcp_valid),
    .pdcp_ready         (pdcp_ready),
    .pdcp_data          (pdcp_data),
    .pdcp_desc          (pdcp_desc),
    .pdcp_last          (pdcp_last),
    .pdcp_bytes         (pdcp_bytes),
    .pdcp_handle_valid  (pdcp_handle_valid),
    .pdcp_handle        (pdcp_handle),
    .pdcp_free_valid    (pdcp_free_valid),
    .pdcp_free_ready    (pdcp_free_ready),
    .pdcp_free_handle   (pdcp_free_handle),
    .pdcp_free_cause    (pdcp_free_cause),
    .lega_req_valid     (lega_req_valid),
    .lega_req_ready     (lega_req_ready),
    .lega_req           (lega_req),
    .lega_valid         (lega_valid),
    .lega_data          (lega_data),
    .lega_kind          (lega_kind),
    .lega_last          (lega_last),
    .lega_end           (lega_end),
    .lega_bytes         (lega_bytes),
    .lega_token         (lega_token),
    .lega_credit        (lega_credit),
    .lega_ack_valid     (lega_ack_valid),
    .lega_ack_ready     (lega_ack_ready),
    .lega_ack           (lega_ack),
    .lega_notice_valid  (lega_notice_valid),
    .lega_notice_handle (lega_notice_handle),
    .legb_req_valid     (legb_req_valid),
    .legb_req_ready     (legb_req_ready),
    .legb_req           (legb_req),
    .legb_valid         (legb_valid),
    .legb_data          (legb_data),
    .legb_kind          (legb_kind),
    .legb_last          (legb_last),
    .legb_end           (legb_end),
    .legb_bytes         (legb_bytes),
    .legb_token         (legb_token),
    .legb_credit        (legb_credit),
    .legb_ack_valid     (legb_ack_valid),
    .legb_ack_ready     (legb_ack_ready),
    .legb_ack           (legb_ack),
    .legb_notice_valid  (legb_notice_valid),
    .legb_notice_handle (legb_notice_handle),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_awaddr        (axil_awaddr),
    .axil_awprot        (3'b000),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_bresp         (axil_bresp),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_araddr        (axil_araddr),
    .axil_arprot        (3'b000),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .scan_mode          (scan_mode),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           ()
  );

  // ====================================================================
  // Bench state

  pdcp_ref_model model;
  pdcp_random rng;
  pdcp_source source;
  pdcp_leg legs[2];
  pdcp_axil_master axil;
  pdcp_sdu issued_list[$];

  event step_done;
  longint cycle;
  longint axil_cycle;
  bit axil_step;
  string test_name;
  int seed;
  longint watchdog;

  // free port state
  localparam int FREE_ALWAYS = 0;
  localparam int FREE_RANDOM = 1;
  localparam int FREE_NEVER = 2;
  int free_mode;
  int free_percent;
  bit free_held;
  logic [10:0] free_held_handle;
  logic [1:0] free_held_cause;

  // core reset tracking
  localparam int PHASE_RUN = 0;
  localparam int PHASE_RESET = 1;
  localparam int PHASE_LEAVING = 2;
  int core_phase;
  longint core_reset_start;
  longint core_release;
  longint core_leave;
  bit core_leave_missed;
  bit reset_acted_once;
  int core_resets_seen;
  bit core_reset_axil_pending;
  longint core_reset_axil_seen;

  // AXI4-Lite reset tracking, in clk_axil cycles
  int axil_phase;
  longint axil_reset_start;
  longint axil_release;
  bit axil_restart_pending;
  bit core_restart_pending;
  longint axil_restart_deadline;
  bit axil_reset_acted_once;
  int axil_resets_seen;

  // ====================================================================
  // Checks on reset behaviour and unknown values

  function automatic bit any_core_ready();
    return pdcp_ready || lega_req_ready || legb_req_ready || lega_ack_ready || legb_ack_ready;
  endfunction

  function automatic void check_core_quiet();
    if (pdcp_ready !== 1'b0 || lega_req_ready !== 1'b0 || legb_req_ready !== 1'b0 || lega_ack_ready !== 1'b0
        || legb_ack_ready !== 1'b0)
      model.fail($sformatf("a ready output is high during the core reset (pdcp %b, req %b%b, ack %b%b)",
                           pdcp_ready, lega_req_ready, legb_req_ready, lega_ack_ready, legb_ack_ready));
    if (pdcp_handle_valid !== 1'b0 || pdcp_free_valid !== 1'b0 || lega_valid !== 1'b0 || legb_valid !== 1'b0
        || lega_notice_valid !== 1'b0 || legb_notice_valid !== 1'b0)
      model.fail($sformatf("a valid output is high during the core reset (handle %b, free %b, leg %b%b, notice %b%b)",
                           pdcp_handle_valid, pdcp_free_valid, lega_valid, legb_valid, lega_notice_valid,
                           legb_notice_valid));
  endfunction

  function automatic void check_known();
    if ($isunknown({pdcp_ready, pdcp_handle_valid, pdcp_free_valid, lega_req_ready, lega_valid, lega_ack_ready,
                    lega_notice_valid, legb_req_ready, legb_valid, legb_ack_ready, legb_notice_valid}))
      model.fail($sformatf({"a control output of the core ports is unknown (pdcp_ready %b, pdcp_handle_valid %b, ",
                            "pdcp_free_valid %b, legX_req_ready %b%b, legX_valid %b%b, legX_ack_ready %b%b, ",
                            "legX_notice_valid %b%b)"},
                           pdcp_ready, pdcp_handle_valid, pdcp_free_valid, lega_req_ready, legb_req_ready, lega_valid,
                           legb_valid, lega_ack_ready, legb_ack_ready, lega_notice_valid, legb_notice_valid));
    if (pdcp_handle_valid === 1'b1 && $isunknown(pdcp_handle))
      model.fail("pdcp_handle is unknown while valid");
    if (pdcp_free_valid === 1'b1 && $isunknown({pdcp_free_handle, pdcp_free_cause}))
      model.fail("the free port's handle or cause is unknown while valid");
    if (lega_valid === 1'b1 && $isunknown({lega_data, lega_kind, lega_last, lega_end, lega_bytes, lega_token}))
      model.fail("a leg A beat is unknown");
    if (legb_valid === 1'b1 && $isunknown({legb_data, legb_kind, legb_last, legb_end, legb_bytes, legb_token}))
      model.fail("a leg B beat is unknown");
    if (lega_notice_valid === 1'b1 && $isunknown(lega_notice_handle))
      model.fail("a leg A notice handle is unknown");
    if (legb_notice_valid === 1'b1 && $isunknown(legb_notice_handle))
      model.fail("a leg B notice handle is unknown");
  endfunction

  function automatic void check_axil_known();
    if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp}))
      model.fail($sformatf({"a control output of the AXI4-Lite port is unknown (awready %b, wready %b, bvalid %b, ",
                            "bresp %b, arready %b, rvalid %b, rresp %b)"},
                           axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp));
    if (axil_rvalid === 1'b1 && $isunknown(axil_rdata))
      model.fail("axil_rdata is unknown while valid");
  endfunction

  // Beat outputs of a leg that sends no beat
  function automatic void check_beats_idle();
    if (lega_valid === 1'b0 && {lega_data, lega_kind, lega_last, lega_end, lega_bytes, lega_token} !== '0)
      model.fail($sformatf("leg A beat outputs not 0 without a beat (kind %b, last %b, end %b, bytes %h, token %h, data %h)",
                           lega_kind, lega_last, lega_end, lega_bytes, lega_token, lega_data));
    if (legb_valid === 1'b0 && {legb_data, legb_kind, legb_last, legb_end, legb_bytes, legb_token} !== '0)
      model.fail($sformatf("leg B beat outputs not 0 without a beat (kind %b, last %b, end %b, bytes %h, token %h, data %h)",
                           legb_kind, legb_last, legb_end, legb_bytes, legb_token, legb_data));
  endfunction

  // ====================================================================
  // One clk_core cycle of the bench, run at the falling edge

  task automatic core_reset_tracking();
    if (rst_core_n !== 1'b1) begin
      if (core_phase == PHASE_RUN) begin
        core_phase = PHASE_RESET;
        core_reset_start = cycle;
        core_resets_seen++;
        model.core_reset_begin();
        source.abort();
        source.hold = 1;
        foreach (legs[i]) begin
          legs[i].abort();
          legs[i].hold = 1;
        end
        axil.core_resets.push_back(cycle);
        core_reset_axil_pending = 1;
        free_held = 0;
        issued_list.delete();
      end else if (core_phase == PHASE_LEAVING) begin
        core_phase = PHASE_RESET;
      end
    end else if (core_phase == PHASE_RESET) begin
      core_phase = PHASE_LEAVING;
      core_release = cycle;
      core_leave_missed = 0;
    end

    if (core_phase != PHASE_RUN && cycle == core_reset_start + RESET_WINDOW) begin
      reset_acted_once = 1;
      source.hold = 0;
      foreach (legs[i])
        legs[i].hold = 0;
    end

    if (core_phase == PHASE_LEAVING && any_core_ready() === 1'b1 && cycle >= core_reset_start + RESET_WINDOW) begin
      if (!(pdcp_ready && lega_req_ready && legb_req_ready && lega_ack_ready && legb_ack_ready))
        model.fail($sformatf("the core ports leave reset in different cycles (pdcp %b, req %b%b, ack %b%b)",
                             pdcp_ready, lega_req_ready, legb_req_ready, lega_ack_ready, legb_ack_ready));
      if (cycle > core_release + RESET_WINDOW)
        model.fail($sformatf("the core left reset %0d cycles after the first edge that sampled rst_core_n high",
                             cycle - core_release));
      core_phase = PHASE_RUN;
      core_leave = cycle;
      model.core_reset_end(cycle);
      $display("[%0d] core out of reset (%0d cycles after release)", cycle, cycle - core_release);
    end else if (core_phase == PHASE_LEAVING && cycle > core_release + RESET_WINDOW && !core_leave_missed) begin
      core_leave_missed = 1;
      model.fail("the core did not leave reset within 8 cycles of its release");
    end

    if (core_phase != PHASE_RUN && cycle >= core_reset_start + RESET_WINDOW)
      check_core_quiet();
    if (reset_acted_once && !(core_phase != PHASE_RUN && cycle < core_reset_start + RESET_WINDOW)) begin
      check_known();
      check_beats_idle();
    end

    if (core_phase == PHASE_RUN && cycle == core_leave + 2)
      foreach (legs[i])
        legs[i].start_credits();
  endtask

  task automatic axil_reset_tracking();
    if (rst_axil_n !== 1'b1) begin
      if (axil_phase == PHASE_RUN) begin
        axil_phase = PHASE_RESET;
        axil_reset_start = axil_cycle;
        axil_resets_seen++;
        axil.abort();
        axil.hold = 1;
      end else if (axil_phase == PHASE_LEAVING) begin
        axil_phase = PHASE_RESET;
      end
    end else if (axil_phase == PHASE_RESET) begin
      axil_phase = PHASE_LEAVING;
      axil_release = axil_cycle;
      axil.hold = 0;
      axil_restart_pending = 1;
      axil_restart_deadline = axil_cycle + AXIL_RESTART_LIMIT;
    end
    if (axil_phase == PHASE_LEAVING && axil_cycle >= axil_release + AXIL_RESTART_LIMIT)
      axil_phase = PHASE_RUN;

    if (axil_phase == PHASE_RESET && axil_cycle >= axil_reset_start + AXIL_RESET_WINDOW) begin
      axil_reset_acted_once = 1;
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0 || axil_bvalid !== 1'b0
          || axil_rvalid !== 1'b0)
        model.fail($sformatf("AXI4-Lite outputs high during its reset (awready %b, wready %b, arready %b, bvalid %b, rvalid %b)",
                             axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
    end
    if (axil_reset_acted_once && !(axil_phase == PHASE_RESET && axil_cycle < axil_reset_start + AXIL_RESET_WINDOW))
      check_axil_known();
  endtask

  task automatic bench_step();
    pdcp_sdu s;
    pdcp_burst b;
    bit core_run;
    bit leg_valid[2];
    logic [127:0] leg_data[2];
    logic [1:0] leg_kind[2];
    bit leg_last[2];
    bit leg_end[2];
    logic [3:0] leg_bytes[2];
    logic [9:0] leg_token[2];
    bit notice_valid[2];
    logic [10:0] notice_handle[2];
    bit req_ready[2];
    bit ack_ready[2];
    bit free_take;
    bit accepted_access;

    cycle++;
    model.cycle = cycle;
    axil_step = clk_axil == 1'b0;
    if (axil_step)
      axil_cycle++;

    core_reset_tracking();
    if (axil_step)
      axil_reset_tracking();
    core_run = core_phase == PHASE_RUN;

    leg_valid[0] = lega_valid === 1'b1;
    leg_data[0] = lega_data;
    leg_kind[0] = lega_kind;
    leg_last[0] = lega_last;
    leg_end[0] = lega_end;
    leg_bytes[0] = lega_bytes;
    leg_token[0] = lega_token;
    leg_valid[1] = legb_valid === 1'b1;
    leg_data[1] = legb_data;
    leg_kind[1] = legb_kind;
    leg_last[1] = legb_last;
    leg_end[1] = legb_end;
    leg_bytes[1] = legb_bytes;
    leg_token[1] = legb_token;
    notice_valid[0] = lega_notice_valid === 1'b1;
    notice_valid[1] = legb_notice_valid === 1'b1;
    notice_handle[0] = lega_notice_handle;
    notice_handle[1] = legb_notice_handle;
    req_ready[0] = lega_req_ready === 1'b1;
    req_ready[1] = legb_req_ready === 1'b1;
    ack_ready[0] = lega_ack_ready === 1'b1;
    ack_ready[1] = legb_ack_ready === 1'b1;

    // Watch the outputs
    if (core_run) begin
      model.check_handle_deadline();
      model.notice_cycle(notice_valid[0], notice_valid[1]);
      if (pdcp_handle_valid === 1'b1) begin
        s = model.handle_issued(int'(pdcp_handle));
        if (s != null) begin
          issued_list.push_back(s);
          foreach (legs[i])
            legs[i].issued(s);
        end
      end
      for (int leg = 0; leg < 2; leg++) begin
        if (notice_valid[leg]) begin
          s = model.notice(leg, int'(notice_handle[leg]));
          legs[leg].noticed(s);
        end
        if (leg_valid[leg]) begin
          b = model.beat(leg, leg_data[leg], int'(leg_kind[leg]), leg_last[leg], leg_end[leg],
                         int'(leg_bytes[leg]), int'(leg_token[leg]));
          legs[leg].beat_received();
          if (b != null)
            legs[leg].burst_done(b);
        end
        if (!ack_ready[leg] && cycle > core_leave)
          model.fail($sformatf("leg %s ack_ready low outside a core reset", leg ? "B" : "A"));
        if (!req_ready[leg] && legs[leg].idle() && model.last_burst_end[leg] < cycle - 2 && cycle > core_leave + 1)
          model.fail($sformatf("leg %s req_ready low with no request held", leg ? "B" : "A"));
      end
      if (free_held && (pdcp_free_valid !== 1'b1 || pdcp_free_handle !== free_held_handle
                        || pdcp_free_cause !== free_held_cause))
        model.fail($sformatf("free port dropped or changed handle %03h before it was taken", free_held_handle));
      if (cycle % 16 == 0)
        model.check_expiry_notices();
    end

    // Drive the inputs
    source.drive();
    foreach (legs[i])
      legs[i].drive();
    case (free_mode)
      FREE_ALWAYS: pdcp_free_ready = 1'b1;
      FREE_NEVER: pdcp_free_ready = 1'b0;
      default: pdcp_free_ready = rng.chance(free_percent);
    endcase
    pdcp_valid = source.valid;
    pdcp_data = source.data;
    pdcp_desc = source.desc;
    pdcp_last = source.last;
    pdcp_bytes = source.bytes;
    lega_req_valid = legs[0].req_valid;
    lega_req = legs[0].req;
    lega_ack_valid = legs[0].ack_valid;
    lega_ack = legs[0].ack;
    lega_credit = legs[0].credit_pulse;
    legb_req_valid = legs[1].req_valid;
    legb_req = legs[1].req;
    legb_ack_valid = legs[1].ack_valid;
    legb_ack = legs[1].ack;
    legb_credit = legs[1].credit_pulse;
    if (axil_step) begin
      axil.drive();
      axil_awvalid = axil.awvalid;
      axil_awaddr = axil.awaddr;
      axil_wvalid = axil.wvalid;
      axil_wdata = axil.wdata;
      axil_wstrb = axil.wstrb;
      axil_bready = axil.bready;
      axil_arvalid = axil.arvalid;
      axil_araddr = axil.araddr;
      axil_rready = axil.rready;
    end

    // Handshakes of this cycle
    if (core_run) begin
      if (pdcp_valid && pdcp_ready === 1'b1)
        source.taken();
      for (int leg = 0; leg < 2; leg++) begin
        if (legs[leg].req_valid && req_ready[leg])
          legs[leg].request_taken();
        if (legs[leg].ack_valid && ack_ready[leg])
          legs[leg].report_taken();
        if (legs[leg].credit_pulse)
          legs[leg].credit_sent();
        model.note_credit_level(leg);
      end
      free_take = pdcp_free_valid === 1'b1 && pdcp_free_ready;
      if (free_take) begin
        s = model.freed_handle(int'(pdcp_free_handle), int'(pdcp_free_cause));
        free_held = 0;
      end else begin
        free_held = pdcp_free_valid === 1'b1;
        free_held_handle = pdcp_free_handle;
        free_held_cause = pdcp_free_cause;
      end
    end

    if (axil_step) begin
      accepted_access = (axil_awvalid && axil_awready === 1'b1) || (axil_arvalid && axil_arready === 1'b1);
      if (core_reset_axil_pending) begin
        core_reset_axil_pending = 0;
        core_reset_axil_seen = axil_cycle;
        axil.core_resets_seen.push_back(cycle);
      end
      // The slave takes the synchronized reset into a flop before its readies, so the edge that first samples
      // rst_core_n low and the one after it may still take an access.
      if (core_phase != PHASE_RUN && axil_cycle > core_reset_axil_seen + 1 && accepted_access)
        model.fail($sformatf("the AXI4-Lite port accepted an access %0d clk_axil cycles into a core reset",
                             axil_cycle - core_reset_axil_seen));
      else if (core_phase != PHASE_RUN && cycle >= core_reset_start + RESET_WINDOW && accepted_access)
        model.fail("the AXI4-Lite port accepted an access during a core reset");
      if (axil_phase == PHASE_RESET && accepted_access)
        model.fail("the AXI4-Lite port accepted an access during its own reset");
      if (core_phase == PHASE_RUN && cycle >= core_leave && cycle <= core_leave + 1 && (axil.awvalid || axil.arvalid))
        core_restart_pending = 1;
      if (core_restart_pending && accepted_access)
        core_restart_pending = 0;
      if (core_restart_pending && cycle > core_leave + 2 * AXIL_RESTART_LIMIT + 2) begin
        core_restart_pending = 0;
        model.fail($sformatf("the AXI4-Lite port took no access within %0d clk_axil cycles of the core reset",
                             AXIL_RESTART_LIMIT));
      end
      if (axil_restart_pending && accepted_access)
        axil_restart_pending = 0;
      if (axil_restart_pending && axil_cycle >= axil_restart_deadline) begin
        axil_restart_pending = 0;
        if (axil.awvalid || axil.arvalid)
          model.fail($sformatf("the AXI4-Lite port took no access within %0d clk_axil cycles of its reset",
                               AXIL_RESTART_LIMIT));
      end
      if (axil_phase != PHASE_RESET)
        axil.exchange(axil_awready === 1'b1, axil_wready === 1'b1, axil_bvalid === 1'b1, axil_bresp,
                      axil_arready === 1'b1, axil_rvalid === 1'b1, axil_rdata, axil_rresp);
    end

    if (cycle > watchdog) begin
      model.fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      finish_bench();
    end
    if (model.errors >= 5)
      finish_bench();
    ->step_done;
  endtask


  // ====================================================================
  // Scenario helpers

  task automatic finish_bench();
    if (model.errors != 0) begin
      dump_state();
      $display("BENCH FAIL %0d errors in test %s", model.errors, test_name);
      $fatal(1, "pdcp_tb failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic void dump_state();
    int shown;
    $display("[%0d] state: held %0d, waiting %0d, source busy %0b, leg A bursts %0d, leg B bursts %0d",
             cycle, model.held_count, model.waiting.size(), source.busy(), model.bursts[0].size(),
             model.bursts[1].size());
    foreach (legs[i])
      $display("  leg %s: offer %0b (%08h), ready %b, manual %0d, reads %0d, reports %0d, credits held %0d, buffer %0d/%0d",
               legs[i].name(), legs[i].offering, legs[i].req, i ? legb_req_ready : lega_req_ready,
               legs[i].manual.size(), legs[i].reads.size(), legs[i].reports.size(), model.credits_held(i),
               legs[i].occupancy, legs[i].buffer);
    foreach (legs[i])
      for (int r = 0; r < legs[i].reads.size() && r < 4; r++)
        $display("  leg %s reads %s: next %0d, started %0b, busy %0b, stop %0b, chunk %0d", legs[i].name(),
                 legs[i].reads[r].sdu.name(), legs[i].reads[r].next, legs[i].reads[r].started, legs[i].reads[r].busy,
                 legs[i].reads[r].stop, legs[i].reads[r].sdu.chunk_of[legs[i].reads[r].next / 4]);
    shown = 0;
    for (int h = 0; h < HANDLES && shown < 8; h++)
      if (model.by_handle[h] != null) begin
        pdcp_sdu s;
        s = model.by_handle[h];
        $display("  %s beats %0d bearer %0d timer %0d serve %0b%0b reported %0b%0b notices %0d/%0d issued %0d",
                 s.name(), s.beats, s.bearer, s.timer, s.serve[0], s.serve[1], s.reported[0], s.reported[1],
                 s.notices[0], s.notices[1], s.issue_cycle);
        shown++;
      end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(step_done);
  endtask

  task automatic wait_axil_edge();
    @(step_done);
    while (!axil_step)
      @(step_done);
  endtask

  task automatic note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endtask

  // Wait until every SDU has been returned and the agents have nothing left to do.
  task automatic wait_quiet(string what, int limit = 200000);
    longint deadline;
    deadline = cycle + limit;
    while (source.busy() || source.valid || model.filling != null || model.waiting.size() != 0
           || model.held_count != 0 || !legs[0].quiet() || !legs[1].quiet() || free_held
           || pdcp_free_valid === 1'b1) begin
      if (cycle > deadline) begin
        model.fail($sformatf("%s did not finish within %0d cycles", what, limit));
        dump_state();
        finish_bench();
      end
      @(step_done);
    end
    wait_cycles(16);
  endtask

  task automatic wait_issued(pdcp_item item, int limit = 20000);
    longint deadline;
    deadline = cycle + limit;
    while (item.sdu == null || item.sdu.state == SDU_FILLING || item.sdu.state == SDU_WAITING) begin
      if (cycle > deadline) begin
        model.fail("an SDU was not issued in time");
        finish_bench();
      end
      @(step_done);
    end
  endtask

  task automatic wait_returned(pdcp_sdu s, int limit = 50000);
    longint deadline;
    deadline = cycle + limit;
    while (s.state == SDU_LIVE) begin
      if (cycle > deadline) begin
        model.fail($sformatf("%s was not returned in time", s.name()));
        dump_state();
        finish_bench();
      end
      @(step_done);
    end
  endtask

  task automatic wait_cycle(longint at);
    while (cycle < at)
      @(step_done);
  endtask

  function automatic pdcp_plan plan_of(int policy_a, int policy_b);
    pdcp_plan plan;
    plan = new();
    plan.policy[0] = policy_a;
    plan.policy[1] = policy_b;
    return plan;
  endfunction

  function automatic pdcp_plan random_plan(int deliver_percent, int head_max, int cont_max, int delay_max);
    pdcp_plan plan;
    plan = new();
    for (int leg = 0; leg < 2; leg++) begin
      plan.status[leg] = rng.chance(deliver_percent) ? STATUS_DELIVERED : STATUS_DROPPED;
      plan.head_max[leg] = rng.range(0, head_max);
      plan.cont_max[leg] = rng.range(1, cont_max);
      plan.delay[leg] = rng.range(0, delay_max);
    end
    return plan;
  endfunction

  function automatic pdcp_item make_item(int bytes, int bearer, pdcp_plan plan);
    pdcp_item item;
    item = new();
    item.bytes = bytes;
    item.bearer = bearer;
    item.opaque = 29'(rng.next());
    item.plan = plan;
    return item;
  endfunction

  function automatic pdcp_item send(int bytes, int bearer, pdcp_plan plan, longint not_before = 0);
    pdcp_item item;
    item = make_item(bytes, bearer, plan);
    item.not_before = not_before;
    source.items.push_back(item);
    return item;
  endfunction

  // ---------------------------------------------------------------------
  // Register access

  task automatic axil_run(pdcp_axil_op op, int limit = 2000);
    longint deadline;
    deadline = cycle + limit;
    axil.ops.push_back(op);
    while (!op.done) begin
      if (cycle > deadline) begin
        model.fail($sformatf("AXI4-Lite access to %03h not answered within %0d cycles",
                             op.do_write ? op.write_address : op.read_address, limit));
        finish_bench();
      end
      @(step_done);
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
    pdcp_axil_op op;
    op = new();
    op.do_write = 1;
    op.write_address = address;
    op.write_data = data;
    op.strobes = strobes;
    axil_run(op);
    if (op.write_response != 2'b00)
      model.fail($sformatf("write of %03h answered with %0d", address, op.write_response));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input bit check = 1);
    pdcp_axil_op op;
    op = new();
    op.do_read = 1;
    op.read_address = address;
    op.check = check;
    axil_run(op);
    data = op.read_data;
    if (op.read_response != 2'b00)
      model.fail($sformatf("read of %03h answered with %0d", address, op.read_response));
    if (check && {address[11:2], 2'b00} == ADDR_TICK_NOW)
      check_tick_read(data, op.read_accept, op.read_answer);
  endtask

  function automatic void check_tick_read(logic [31:0] value, longint accept, longint answer);
    longint low;
    longint high;
    bit matched;
    if (!model.tick_valid)
      return;
    if (value[31:10] != 0)
      model.fail($sformatf("TICK_NOW reads %08h, with bits above 9 set", value));
    low = model.tick_low(accept - 2);
    high = model.tick_high(answer);
    matched = 0;
    for (longint t = low; t <= high; t++)
      if (t[9:0] == value[9:0])
        matched = 1;
    if (!matched)
      model.fail($sformatf("TICK_NOW reads %0d between cycles %0d and %0d, expected %0d to %0d (modulo 1024)",
                           value[9:0], accept, answer, low, high));
  endfunction

  task automatic set_bearer(int bearer, int timer, bit dup, bit primary);
    reg_write(ADDR_BEARER + 12'(4 * bearer), {14'd0, primary, dup, 6'd0, 10'(timer)});
    wait_cycles(3);
  endtask

  task automatic read_id();
    logic [31:0] value;
    reg_read(ADDR_ID, value, 0);
    if (value[31:16] != ID_BASE[31:16])
      model.fail($sformatf("ID reads %08h", value));
    if (value[15:8] != ID_REVISION)
      model.fail($sformatf("ID reads %08h, revision %0d, expected %0d", value, value[15:8], ID_REVISION));
    if (value[7:0] < 5 || value[7:0] > 8)
      model.fail($sformatf("ID gives %0d slices, outside 5 to 8", value[7:0]));
    else
      model.num_slices = int'(value[7:0]);
    note($sformatf("ID %08h, revision %0d, %0d slices", value, value[15:8], model.num_slices));
  endtask

  task automatic check_counters(string when);
    logic [11:0] address;
    logic [31:0] value;
    longint expected;
    for (address = ADDR_SDUS_IN; address <= ADDR_NOTICES_B; address += 4) begin
      reg_read(address, value);
      expected = model.counter_value(address);
      if (value != 32'(expected))
        model.fail($sformatf("%s: counter at %03h reads %0d, expected %0d", when, address, value, expected));
    end
    note($sformatf("%s: counters match (SDUs %0d, freed %0d/%0d/%0d, dropped reports %0d/%0d, error beats %0d/%0d)",
                   when, model.sdus_in, model.freed[0], model.freed[1], model.freed[2], model.dropped_reports[0],
                   model.dropped_reports[1], model.error_beats[0], model.error_beats[1]));
    note($sformatf("%s: notices %0d/%0d, cycles with a notice on both legs %0d", when, model.notices_sent[0],
                   model.notices_sent[1], model.notice_pairs));
  endtask

  // Find where ticks start by polling TICK_NOW, once the written period is in effect.
  task automatic calibrate_ticks(int ticks = 3);
    logic [31:0] value;
    pdcp_axil_op op;
    longint low;
    longint high;
    longint length;
    longint absolute;
    longint reference;
    longint previous;
    longint last_change;
    int changes;
    length = tick_cycles(model.tick_period);
    low = -(1 << 40);
    high = 1 << 40;
    changes = 0;
    previous = -1;
    absolute = 0;
    reference = -1;
    last_change = cycle;
    while (changes < 2 + ticks) begin
      if (cycle > last_change + 4 * length + 2200) begin
        model.fail($sformatf("TICK_NOW stays at %0d for %0d cycles with TICK_PERIOD %0d", previous,
                             cycle - last_change, model.tick_period));
        return;
      end
      op = new();
      op.do_read = 1;
      op.read_address = ADDR_TICK_NOW;
      op.check = 0;
      axil_run(op);
      value = op.read_data;
      if (previous < 0)
        absolute = value[9:0];
      else if (value[9:0] != previous[9:0]) begin
        changes++;
        last_change = cycle;
        absolute += (value[9:0] - previous[9:0]) & 10'h3FF;
      end
      previous = value[9:0];
      if (changes >= 2) begin
        if (reference < 0)
          reference = absolute;
        // tick 'absolute' started at or before the answer and tick 'absolute + 1' after the acceptance
        if (op.read_answer - (absolute - reference) * length < high)
          high = op.read_answer - (absolute - reference) * length;
        if (op.read_accept - 2 - (absolute + 1 - reference) * length + 1 > low)
          low = op.read_accept - 2 - (absolute + 1 - reference) * length + 1;
      end
    end
    if (low > high)
      model.fail($sformatf("TICK_NOW does not advance every %0d cycles (window %0d to %0d)", length, low, high));
    model.tick_calibrated(reference, (low + high) / 2, (high - low) / 2 + 4);
    note($sformatf("ticks of %0d cycles, tick %0d starts in cycle %0d give or take %0d", length, reference,
                   (low + high) / 2, (high - low) / 2 + 4));
  endtask

  // Offer a request so that it is taken in the given cycle.
  task automatic request_at(int leg, logic [31:0] word, longint at);
    void'(legs[leg].queue_request(word, at));
  endtask

  task automatic wait_leg_idle(int leg, int limit = 5000);
    longint deadline;
    deadline = cycle + limit;
    while (!legs[leg].idle()) begin
      if (cycle > deadline) begin
        model.fail($sformatf("leg %s did not finish its bursts", leg ? "B" : "A"));
        finish_bench();
      end
      @(step_done);
    end
  endtask

  function automatic logic [31:0] head_request(pdcp_sdu s, int beats);
    return {11'(s.handle), 1'b1, 8'd0, 2'd0, 10'(beats)};
  endfunction

  function automatic logic [31:0] token_request(pdcp_sdu s, int index, int beats);
    return {11'(s.handle), 1'b0, 8'(s.chunk_of[index / 4]), 2'(index % 4), 10'(beats)};
  endfunction

  // Read the SDU on one leg until every chunk of it is known.
  task automatic learn_chunks(int leg, pdcp_sdu s);
    request_at(leg, head_request(s, 4), cycle + 1);
    wait_leg_idle(leg);
    for (int index = 4; index < s.beats; index += 4) begin
      request_at(leg, token_request(s, index, 4), cycle + 1);
      wait_leg_idle(leg);
    end
    request_at(leg, head_request(s, 0), cycle + 1);
    wait_leg_idle(leg);
  endtask

  task automatic report_both(pdcp_sdu s, int status_a, int status_b, longint at);
    legs[0].queue_report(s.handle, status_a, at, s);
    legs[1].queue_report(s.handle, status_b, at, s);
  endtask

  task automatic release_held(int status = STATUS_DELIVERED, int slice = -1);
    pdcp_sdu s;
    longint at;
    at = cycle + 1;
    for (int h = 0; h < HANDLES; h++) begin
      s = model.by_handle[h];
      if (s == null || (slice >= 0 && s.slice != slice))
        continue;
      for (int leg = 0; leg < 2; leg++)
        if (s.serve[leg] && !s.reported[leg] && !s.report_queued[leg])
          legs[leg].queue_report(s.handle, status, at, s);
    end
  endtask

  // ---------------------------------------------------------------------
  // Resets

  task automatic core_reset(int length = CORE_RESET_CYCLES, int offset_ps = 0);
    if (offset_ps > 0)
      #(offset_ps * 1ps);
    rst_core_n = 1'b0;
    wait_cycles(length);
    wait_axil_edge();
    rst_core_n = 1'b1;
    while (core_phase != PHASE_RUN)
      @(step_done);
  endtask

  task automatic axil_reset(int length = AXIL_RESET_CYCLES, int offset_ps = 0);
    if (offset_ps > 0)
      #(offset_ps * 1ps);
    rst_axil_n = 1'b0;
    wait_cycles(2 * length);
    wait_axil_edge();
    rst_axil_n = 1'b1;
    wait_axil_edge();
  endtask

  task automatic power_up();
    wait_cycles(40);
    wait_axil_edge();
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;
    while (core_phase != PHASE_RUN)
      @(step_done);
    wait_cycles(4);
    read_id();
  endtask

  // ====================================================================
  // Tests

  // ---------------------------------------------------------------------
  // Sustained workload

  task automatic test_workload();
    int count;
    int bytes;
    int bearer;
    real ingress;
    real beats_a;
    real beats_b;
    real acks;
    if (!$value$plusargs("sdus=%d", count))
      count = 100;
    power_up();

    // configure bearers, every fourth one served by a single leg
    for (int b = 0; b < 32; b++)
      if (b % 4 == 3)
        set_bearer(b, (b >= 24) ? 1000 : 0, 1'b0, 1'(b / 4 % 2));
      else
        set_bearer(b, (b >= 24) ? 1000 : 0, 1'b1, 1'b0);
    model.chunks_peak = 0;
    model.slice_chunks_peak = 0;
    model.burst_beats[0] = 0;
    model.burst_beats[1] = 0;
    model.burst_cycles[0] = 0;
    model.burst_cycles[1] = 0;
    note($sformatf("offering %0d SDUs", count));

    // offer every SDU back to back
    source.measure = 1;
    for (int i = 0; i < count; i++) begin
      bytes = rng.range(40, 1500);
      bearer = rng.range(0, 31);
      void'(send(bytes, bearer, random_plan(90, 8, 48, 8)));
    end
    while (source.busy())
      @(step_done);
    source.measure = 0;
    note($sformatf("ingress done: %0d beats in %0d offered cycles, at most %0d of %0d chunks held, %0d in one slice",
                   source.taken_beats, source.offered_cycles, model.chunks_peak, CHUNKS * model.num_slices,
                   model.slice_chunks_peak));
    if (model.slice_chunks_peak >= CHUNKS)
      model.fail("a slice filled during the measured window, so the workload is too long to measure ingress");
    wait_quiet("workload");
    check_counters("workload");

    // report the figures
    ingress = real'(source.taken_beats) / real'(source.offered_cycles);
    beats_a = real'(model.burst_beats[0]) / real'(model.burst_cycles[0]);
    beats_b = real'(model.burst_beats[1]) / real'(model.burst_cycles[1]);
    acks = real'(legs[0].reports_taken + legs[1].reports_taken)
         / real'(legs[0].reports_offered_cycles + legs[1].reports_offered_cycles);
    $display("FIGURE ingress_beats_per_cycle %0.4f", ingress);
    $display("FIGURE lega_beats_per_burst_cycle %0.4f", beats_a);
    $display("FIGURE legb_beats_per_burst_cycle %0.4f", beats_b);
    $display("FIGURE acks_per_offered_cycle %0.4f", acks);
  endtask

  // ---------------------------------------------------------------------
  // Read latency over every slice, phase, head and start beat

  task automatic test_latency();
    pdcp_sdu pick[MAX_SLICES];
    pdcp_item item;
    pdcp_sdu s;
    int found;
    int spread;
    int missing;
    longint at;
    logic [31:0] word;
    legs[0].buffer = 32;
    legs[1].buffer = 32;
    power_up();

    // place a multi-chunk SDU in every slice
    found = 0;
    for (int round = 0; round < 24 && found < model.num_slices; round++) begin
      for (int i = 0; i < 32; i++)
        item = send(16 * (8 + i % 5), 0, plan_of(POL_NONE, POL_NONE));
      wait_issued(item);
      foreach (issued_list[i]) begin
        s = issued_list[i];
        if (pick[s.slice] == null && s.beats >= 8) begin
          pick[s.slice] = s;
          found++;
        end
      end
    end
    if (found < model.num_slices) begin
      model.fail($sformatf("SDUs reached only %0d of %0d slices", found, model.num_slices));
      return;
    end
    note($sformatf("%0d SDUs placed, one picked in each slice", issued_list.size()));

    // learn the chunks of each picked SDU
    for (int slice = 0; slice < model.num_slices; slice++)
      learn_chunks(slice % 2, pick[slice]);

    // time one request of each kind at each phase
    for (int leg = 0; leg < 2; leg++)
      for (int slice = 0; slice < model.num_slices; slice++)
        for (int phase = 0; phase < 4; phase++)
          for (int kind = 0; kind < 5; kind++) begin
            wait_leg_idle(leg);
            at = cycle + 3;
            while ((at - model.leave_cycle + slice) % 4 != phase)
              at++;
            word = (kind == 0) ? head_request(pick[slice], 3) : token_request(pick[slice], 3 + kind, 3);
            request_at(leg, word, at);
            wait_cycle(at + 1);
            if (legs[leg].last_taken == null || legs[leg].last_taken.taken_cycle != at)
              model.fail($sformatf("leg %s request was not taken in cycle %0d on an idle leg", leg ? "B" : "A",
                                   at));
          end
    wait_leg_idle(0);
    wait_leg_idle(1);

    // require every combination to have been timed
    missing = 0;
    for (int leg = 0; leg < 2; leg++)
      for (int phase = 0; phase < 4; phase++)
        for (int slice = 0; slice < model.num_slices; slice++) begin
          if (model.latency_min_table[leg][phase][1][0][slice] < 0)
            missing++;
          for (int beat = 0; beat < 4; beat++)
            if (model.latency_min_table[leg][phase][0][beat][slice] < 0)
              missing++;
        end
    if (missing != 0)
      model.fail($sformatf("%0d combinations of leg, phase, slice, head and start beat were not timed", missing));
    spread = model.latency_spread();
    for (int leg = 0; leg < 2; leg++)
      for (int phase = 0; phase < 4; phase++)
        $display("[%0d] leg %s phase %0d: head %0d, start beat 0..3: %0d %0d %0d %0d", cycle, leg ? "B" : "A", phase,
                 model.latency_max_table[leg][phase][1][0][0], model.latency_max_table[leg][phase][0][0][0],
                 model.latency_max_table[leg][phase][0][1][0], model.latency_max_table[leg][phase][0][2][0],
                 model.latency_max_table[leg][phase][0][3][0]);

    // Print each slice's latencies, head and start beats 0..3 at phases 0..3
    for (int slice = 0; slice < model.num_slices; slice++)
      for (int leg = 0; leg < 2; leg++) begin
        string row;
        row = "";
        for (int phase = 0; phase < 4; phase++) begin
          row = {row, $sformatf(" %0d", model.latency_max_table[leg][phase][1][0][slice])};
          for (int beat = 0; beat < 4; beat++)
            row = {row, $sformatf(" %0d", model.latency_max_table[leg][phase][0][beat][slice])};
        end
        $display("[%0d] slice %0d leg %s read latency:%s", cycle, slice, leg ? "B" : "A", row);
      end
    $display("FIGURE read_latency_cycles %0d", model.latency_max);
    $display("FIGURE read_latency_slice_spread_cycles %0d", spread);
    if (spread != 0)
      model.fail($sformatf("read latency differs by %0d cycles between slices", spread));
    release_held();
    wait_quiet("latency");
  endtask

  // ---------------------------------------------------------------------
  // Events that meet on one entry

  task automatic events_collision();
    pdcp_item items[$];
    pdcp_sdu s;
    longint t0;
    longint expiry;
    longint first_tick;
    int offset;
    int by_expiry;
    int by_reports;
    int count;
    note("report and expiry in one cycle, swept over the expiry");
    reg_write(ADDR_TICK_PERIOD, 63);
    calibrate_ticks();
    set_bearer(1, 3, 1'b1, 1'b0);
    count = 122;
    first_tick = model.tick_high(cycle) + 3;
    for (int i = 0; i < count; i++)
      items.push_back(send(16, 1, plan_of(POL_NONE, POL_NONE),
                           (model.tick_start_low(first_tick + i) + model.tick_start_high(first_tick + i)) / 2 + 32));
    foreach (items[i]) begin
      wait_issued(items[i]);
      s = items[i].sdu;
      t0 = model.tick_at(s.first_cycle);
      if (t0 < 0)
        model.fail($sformatf("bench: first beat of %s too near a tick", s.name()));
      expiry = (model.tick_start_low(t0 + 3) + model.tick_start_high(t0 + 3)) / 2;
      offset = -30 + i / 2;
      if (i % 2 == 0) begin
        legs[0].queue_report(s.handle, STATUS_DELIVERED, cycle + 1, s);
        legs[1].queue_report(s.handle, STATUS_DROPPED, expiry + offset, s);
      end else begin
        legs[0].queue_report(s.handle, STATUS_DELIVERED, expiry + offset, s);
        legs[1].queue_report(s.handle, STATUS_DROPPED, expiry + offset + 80, s);
      end
    end
    wait_quiet("collision sweep");
    by_expiry = 0;
    by_reports = 0;
    foreach (items[i])
      if (i % 2 == 0) begin
        if (items[i].sdu.return_cause == CAUSE_EXPIRED)
          by_expiry++;
        else
          by_reports++;
      end else if (items[i].sdu.return_cause != CAUSE_EXPIRED)
        model.fail($sformatf("%s expired with a leg pending but came back with cause %0d", items[i].sdu.name(),
                             items[i].sdu.return_cause));
    note($sformatf("last report against expiry: %0d released by reports, %0d by the timer", by_reports, by_expiry));
    if (by_expiry == 0 || by_reports == 0)
      model.fail("the sweep did not cross the expiry");
  endtask

  task automatic events_both_legs();
    pdcp_item items[$];
    int status_a[4] = '{STATUS_DELIVERED, STATUS_DROPPED, STATUS_DELIVERED, STATUS_DROPPED};
    int status_b[4] = '{STATUS_DELIVERED, STATUS_DROPPED, STATUS_DROPPED, STATUS_DELIVERED};
    note("both legs report one entry in one cycle");
    for (int i = 0; i < 8; i++)
      items.push_back(send(48 + 16 * i, 0, plan_of(POL_NONE, POL_NONE)));
    foreach (items[i]) begin
      wait_issued(items[i]);
      report_both(items[i].sdu, status_a[i % 4], status_b[i % 4], cycle + 4 + 3 * i);
    end
    wait_quiet("reports in one cycle");
    foreach (items[i])
      if (items[i].sdu.notices[0] != 0 || items[i].sdu.notices[1] != 0)
        model.fail($sformatf("%s got a notice after both legs reported in one cycle", items[i].sdu.name()));
  endtask

  task automatic events_not_pending();
    pdcp_item item;
    pdcp_sdu s;
    int unused;
    note("reports that find no pending leg");
    item = send(300, 0, plan_of(POL_NONE, POL_NONE));
    wait_issued(item);
    s = item.sdu;
    legs[0].queue_report(s.handle, STATUS_DELIVERED, cycle + 2, s);
    legs[0].queue_report(s.handle, STATUS_DELIVERED, cycle + 20, null);
    legs[1].queue_report(s.handle, 0, cycle + 24, null);
    legs[1].queue_report(s.handle, 3, cycle + 26, null);
    wait_cycles(40);
    if (s.state != SDU_LIVE)
      model.fail("an SDU was released with a leg still pending");
    legs[1].queue_report(s.handle, STATUS_DROPPED, cycle + 2, s);
    wait_returned(s);
    if (s.return_cause != CAUSE_DELIVERED)
      model.fail("an SDU delivered on one leg came back with another cause");

    // report handles that no SDU holds
    unused = -1;
    for (int h = 0; h < HANDLES && unused < 0; h++)
      if ((h >> 8) < model.num_slices && model.by_handle[h] == null)
        unused = h;
    legs[0].queue_report(unused, STATUS_DELIVERED, cycle + 2, null);
    legs[1].queue_report(unused, STATUS_DROPPED, cycle + 2, null);
    legs[0].queue_report(s.handle, STATUS_DROPPED, cycle + 4, null);
    legs[0].queue_report(unused, 0, cycle + 5, null);
    if (model.num_slices < MAX_SLICES) begin
      legs[0].queue_report(11'h700, STATUS_DELIVERED, cycle + 6, null);
      legs[1].queue_report(11'h7FF, STATUS_DROPPED, cycle + 6, null);
    end
    wait_quiet("reports without a pending leg");
  endtask

  task automatic events_dup_off();
    pdcp_item items[$];
    pdcp_sdu s;
    pdcp_plan plan;
    int other;
    note("duplication off, primary A and primary B");
    set_bearer(2, 0, 1'b0, 1'b0);
    set_bearer(3, 0, 1'b0, 1'b1);
    for (int i = 0; i < 8; i++) begin
      plan = random_plan(70, 4, 12, 4);
      plan.policy[(i % 2) ? 0 : 1] = POL_NONE;
      items.push_back(send(rng.range(100, 700), 2 + i % 2, plan));
    end
    foreach (items[i]) begin
      wait_issued(items[i]);
      s = items[i].sdu;
      other = s.primary ? 0 : 1;
      if (s.serve[other] || s.dup)
        model.fail($sformatf("bench: bearer %0d is not single-leg", s.bearer));
      request_at(other, head_request(s, 2), cycle + 1);
      legs[other].queue_report(s.handle, STATUS_DELIVERED, cycle + 3, null);
    end
    wait_quiet("single-leg bearers");
  endtask

  task automatic events_errors();
    pdcp_item items[$];
    pdcp_sdu in_slice[MAX_SLICES][$];
    pdcp_sdu x;
    pdcp_sdu y;
    pdcp_sdu z;
    int slice;
    int unused;
    note("stale tokens and reads of released handles");
    for (int i = 0; i < 24; i++)
      items.push_back(send(16 * (9 + i % 4), 0, plan_of(POL_NONE, POL_NONE)));
    foreach (items[i]) begin
      wait_issued(items[i]);
      in_slice[items[i].sdu.slice].push_back(items[i].sdu);
    end
    slice = -1;
    for (int s = 0; s < MAX_SLICES; s++)
      if (slice < 0 && in_slice[s].size() >= 3)
        slice = s;
    if (slice < 0) begin
      model.fail("no slice took three of 24 SDUs");
      return;
    end
    x = in_slice[slice][0];
    y = in_slice[slice][1];
    z = in_slice[slice][2];
    learn_chunks(0, y);
    learn_chunks(1, z);

    // read with a token of another SDU
    request_at(0, {11'(x.handle), 1'b0, 8'(y.chunk_of[1]), 2'd0, 10'd4}, cycle + 1);
    request_at(1, {11'(x.handle), 1'b0, 8'(y.chunk_of[0]), 2'd2, 10'd4}, cycle + 1);
    // ask for no beats without head
    request_at(0, {11'(x.handle), 1'b0, 8'(y.chunk_of[0]), 2'd0, 10'd0}, cycle + 2);
    request_at(1, {11'(y.handle), 1'b0, 8'(y.chunk_of[1]), 2'd1, 10'd0}, cycle + 2);
    wait_leg_idle(0);
    wait_leg_idle(1);

    // read a released handle, with and without its old token
    report_both(z, STATUS_DELIVERED, STATUS_DELIVERED, cycle + 1);
    wait_returned(z);
    request_at(0, {11'(z.handle), 1'b1, 8'd0, 2'd0, 10'd4}, cycle + 1);
    request_at(1, {11'(z.handle), 1'b0, 8'(z.chunk_of[1]), 2'd0, 10'd4}, cycle + 1);

    // read a handle never issued, and one of a slice that is not present
    unused = -1;
    for (int h = HANDLES - 1; h >= 0 && unused < 0; h--)
      if ((h >> 8) < model.num_slices && model.by_handle[h] == null && h != z.handle)
        unused = h;
    request_at(0, {11'(unused), 1'b1, 8'd0, 2'd0, 10'd1}, cycle + 2);
    if (model.num_slices < MAX_SLICES)
      request_at(1, {11'h7F0, 1'b1, 8'd0, 2'd0, 10'd1}, cycle + 2);
    wait_leg_idle(0);
    wait_leg_idle(1);

    // read after the leg's own report
    legs[1].queue_report(x.handle, STATUS_DELIVERED, cycle + 1, x);
    wait_cycles(20);
    request_at(1, head_request(x, 2), cycle + 1);
    wait_leg_idle(1);
    release_held();
    wait_quiet("error beats");
  endtask

  task automatic events_token_past_end();
    pdcp_item item;
    pdcp_sdu s;
    int last_chunk;
    note("tokens past the last beat of the last chunk");
    item = send(87, 0, plan_of(POL_NONE, POL_NONE));
    wait_issued(item);
    s = item.sdu;
    learn_chunks(0, s);
    last_chunk = s.chunk_of[s.chunks() - 1];

    // ask for beats 2 and 3 of a last chunk that holds beats 0 and 1
    request_at(0, {11'(s.handle), 1'b0, 8'(last_chunk), 2'd2, 10'd4}, cycle + 1);
    request_at(1, {11'(s.handle), 1'b0, 8'(last_chunk), 2'd3, 10'd1}, cycle + 1);
    request_at(1, {11'(s.handle), 1'b0, 8'(last_chunk), 2'd1, 10'd4}, cycle + 2);
    wait_leg_idle(0);
    wait_leg_idle(1);
    report_both(s, STATUS_DELIVERED, STATUS_DELIVERED, cycle + 1);
    wait_quiet("tokens past the end");
  endtask

  // The burst being sent keeps its request place until its last beat.
  task automatic events_request_places();
    pdcp_item item;
    pdcp_sdu s;
    pdcp_request first;
    pdcp_request second;
    pdcp_request third;
    longint last_beat;
    note("request places while a burst waits for credits");
    item = send(1500, 0, plan_of(POL_NONE, POL_NONE));
    wait_issued(item);
    s = item.sdu;
    wait_leg_idle(0);
    wait_cycles(100);

    // stop the credits so that the first burst stops part way
    legs[0].credits_on = 0;
    first = legs[0].queue_request(head_request(s, s.beats), cycle + 1);
    second = legs[0].queue_request(head_request(s, 1), cycle + 2);
    third = legs[0].queue_request(head_request(s, 2), cycle + 3);
    wait_cycles(200);
    if (first.burst == null || second.burst == null)
      model.fail("leg A did not take two requests while its first burst waited for credits");
    else if (first.burst.complete || !first.burst.started)
      model.fail("bench: the first burst did not stop part way");
    if (third.burst != null)
      model.fail($sformatf("leg A took a third request in cycle %0d while its first burst waited for credits",
                           third.burst.taken_cycle));

    // the third request goes in once the first burst's last beat has left
    legs[0].start_credits();
    wait_leg_idle(0);
    if (first.burst == null || third.burst == null) begin
      model.fail("leg A left a request untaken");
      return;
    end
    last_beat = first.burst.previous_cycle;
    if (third.burst.taken_cycle != last_beat + 1)
      model.fail($sformatf("leg A took the third request in cycle %0d, the first burst ended in cycle %0d",
                           third.burst.taken_cycle, last_beat));
    note($sformatf("first burst ended in cycle %0d, third request taken in cycle %0d", last_beat,
                   third.burst.taken_cycle));
    report_both(s, STATUS_DELIVERED, STATUS_DELIVERED, cycle + 1);
    wait_quiet("request places");
  endtask

  // A handle counts in FREED_* once PDCP takes it, not while it is offered.
  task automatic events_free_counters();
    pdcp_item item;
    note("release counters while the free port holds a handle");
    item = send(64, 0, plan_of(POL_NONE, POL_NONE));
    wait_issued(item);
    free_mode = FREE_NEVER;
    report_both(item.sdu, STATUS_DELIVERED, STATUS_DROPPED, cycle + 1);
    while (!free_held)
      @(step_done);
    wait_cycles(20);
    check_counters("handle offered, not taken");
    free_mode = FREE_ALWAYS;
    wait_quiet("free counters");
    check_counters("handle taken");
  endtask

  task automatic test_events();
    power_up();
    events_both_legs();
    events_not_pending();
    events_dup_off();
    events_errors();
    events_token_past_end();
    events_request_places();
    events_free_counters();
    check_counters("events");
    events_collision();
    check_counters("collision sweep");
  endtask

  // ---------------------------------------------------------------------
  // Discard timers

  task automatic test_timers();
    pdcp_item items[$];
    pdcp_item first_round[$];
    pdcp_item second_round[$];
    pdcp_item item;
    pdcp_plan plan;
    pdcp_sdu s;
    int timers[3] = '{64, 100, 1000};
    int capacity;
    int filler;
    longint tick;
    longint start;
    bit found;
    power_up();
    reg_write(ADDR_TICK_PERIOD, 7);
    calibrate_ticks();

    // start one-tick timers in every cycle of the tick
    note("one-tick timers");
    set_bearer(4, 1, 1'b1, 1'b0);
    for (int i = 0; i < 48; i++)
      items.push_back(send(16, 4, plan_of(POL_NOTICE, POL_NOTICE)));
    for (int i = 0; i < 16; i++)
      items.push_back(send(16 * (2 + i % 6), 4, plan_of(POL_NOTICE, POL_NOTICE), cycle + 200 + 13 * i));
    wait_quiet("one-tick timers");
    foreach (items[i])
      if (items[i].sdu.return_cause != CAUSE_EXPIRED)
        model.fail($sformatf("%s with a one-tick timer came back with cause %0d", items[i].sdu.name(),
                             items[i].sdu.return_cause));
    items.delete();

    // expire SDUs while they are still filling
    note("expiry while filling");
    set_bearer(5, 2, 1'b1, 1'b0);
    for (int i = 0; i < 6; i++) begin
      item = make_item(160, 5, plan_of((i % 2) ? POL_READ : POL_NOTICE, POL_NOTICE));
      item.gap_beat = 3 + i % 5;
      item.gap_cycles = 40 + 7 * i;
      source.items.push_back(item);
      items.push_back(item);
    end
    wait_quiet("expiry while filling");
    foreach (items[i])
      if (items[i].sdu.return_cause != CAUSE_EXPIRED)
        model.fail($sformatf("%s expired while filling but came back with cause %0d", items[i].sdu.name(),
                             items[i].sdu.return_cause));

    // fill all but eight entries so the next SDUs must reuse them
    capacity = ENTRIES * model.num_slices;
    filler = capacity - 8;
    note($sformatf("holding %0d entries", filler));
    for (int i = 0; i < filler; i++)
      item = send(16, 0, plan_of(POL_NONE, POL_NONE));
    wait_issued(item);

    foreach (timers[t]) begin
      note($sformatf("timer of %0d ticks, freed early, entry reused 64 ticks later", timers[t]));
      set_bearer(6, timers[t], 1'b1, 1'b0);
      first_round.delete();
      second_round.delete();
      tick = model.tick_high(cycle) + 2;
      for (int i = 0; i < 8; i++)
        first_round.push_back(send(16, 6, plan_of(POL_NONE, POL_NONE), model.tick_start_high(tick) + 1));
      foreach (first_round[i])
        wait_issued(first_round[i]);
      wait_cycle(model.tick_start_high(tick + 10));
      foreach (first_round[i])
        report_both(first_round[i].sdu, STATUS_DELIVERED, STATUS_DROPPED, cycle + 1 + i);
      foreach (first_round[i])
        wait_returned(first_round[i].sdu);
      start = (model.tick_start_low(tick + 64) + model.tick_start_high(tick + 64)) / 2 - 4;
      for (int i = 0; i < 8; i++)
        second_round.push_back(send(16, 6, plan_of(POL_NOTICE, POL_NOTICE), start));
      foreach (second_round[i]) begin
        wait_issued(second_round[i]);
        found = 0;
        foreach (first_round[j])
          if (first_round[j].sdu.handle == second_round[i].sdu.handle)
            found = 1;
        if (!found)
          model.fail($sformatf("%s took an entry that was not free", second_round[i].sdu.name()));
      end
      foreach (second_round[i]) begin
        wait_returned(second_round[i].sdu, 20 * timers[t] * 8 + 2000);
        if (second_round[i].sdu.return_cause != CAUSE_EXPIRED)
          model.fail($sformatf("%s came back with cause %0d", second_round[i].sdu.name(),
                               second_round[i].sdu.return_cause));
      end
    end
    release_held();
    wait_quiet("timers");
    stale_wheel_rows();
    expiry_on_issue_sweep();
    check_counters("timers");
  endtask

  // Hold every entry with a 64-tick timer, drop each on both legs and refill it with an SDU of no
  // timer, all within one long tick. Each old timer's wheel row is that tick's own row, so the old bits
  // stay there until the row's next scan, 64 ticks later, which must drop them. The SDUs without a timer
  // are then held past the tick 1,024 ticks on, when a bit kept for them would be due.
  task automatic stale_wheel_rows();
    pdcp_item items[$];
    logic [31:0] value;
    logic [9:0] long_tick;
    longint churn_start;
    longint deadline;
    int capacity;
    capacity = ENTRIES * model.num_slices;
    note($sformatf("all %0d entries reused without a timer in the tick of their old timer's wheel row", capacity));
    set_bearer(7, 64, 1'b1, 1'b0);
    reg_write(ADDR_TICK_PERIOD, STALE_ROW_TICK - 1);
    wait_cycles(32);
    reg_read(ADDR_TICK_NOW, value, 0);
    long_tick = value[9:0];
    churn_start = cycle;

    // fill with timed SDUs, then drop them all
    for (int i = 0; i < capacity; i++)
      items.push_back(send(16, 7, plan_of(POL_NONE, POL_NONE)));
    wait_issued(items[capacity - 1]);
    if (model.held_count != capacity)
      model.fail($sformatf("bench: %0d of %0d entries held by timed SDUs", model.held_count, capacity));
    release_held(STATUS_DROPPED);
    wait_quiet("timed SDUs dropped");

    // refill every entry with an SDU of no timer
    items.delete();
    for (int i = 0; i < capacity; i++)
      items.push_back(send(16, 0, plan_of(POL_NONE, POL_NONE)));
    wait_issued(items[capacity - 1]);
    reg_read(ADDR_TICK_NOW, value, 0);
    note($sformatf("entries refilled %0d cycles into tick %0d", cycle - churn_start, long_tick));
    if (value[9:0] != long_tick)
      model.fail($sformatf("bench: the refill ended in tick %0d, not in tick %0d", value[9:0], long_tick));

    // return to ticks of eight cycles once the long tick ends, and wait past its 1,024th successor
    reg_write(ADDR_TICK_PERIOD, 7);
    deadline = cycle + STALE_ROW_TICK;
    do
      reg_read(ADDR_TICK_NOW, value, 0);
    while (value[9:0] == long_tick && cycle < deadline);
    wait_cycles(8 * 1026 + 100);
    note("no SDU without a timer expired");
    release_held(STATUS_DROPPED);
    wait_quiet("stale wheel rows");
  endtask

  // ---------------------------------------------------------------------
  // Expiry held over filling

  // Cycles that a last beat offered after a gap of whole frames has waited for its bank's slot
  int slot_wait;

  // SDUs whose timer ran out before their last beat, with the case that each stands for
  pdcp_sdu expired_on_issue_sdus[$];
  string expired_on_issue_cases[$];

  // Check a duplicated bearer's timer
  function automatic bit timer_held(int bearer, int timer);
    return model.bearer_value[bearer] == {14'd0, 1'b0, 1'b1, 6'd0, 10'(timer)};
  endfunction

  // Write the bearer only when its timer changes
  task automatic set_timer(int bearer, int timer);
    if (!timer_held(bearer, timer))
      set_bearer(bearer, timer, 1'b1, 1'b0);
  endtask

  // Find the cycle in which a tick starts. An SDU whose first beat is taken in that cycle or later
  // holds the new tick value as its start, so with ticks of 256 cycles its one-tick timer runs out a
  // whole tick after those of the SDUs started before it. Ticks of eight cycles take over at the end
  // of that tick, in step with it.
  task automatic find_tick_start();
    pdcp_item items[$];
    longint tick;
    longint first;
    longint low;
    longint high;
    longint threshold;
    longint boundary;
    logic [31:0] value;
    int count;
    int later;
    note("locating a tick start to the cycle");
    set_timer(1, 1);
    reg_write(ADDR_TICK_PERIOD, 255);
    calibrate_ticks(1);

    // Start one-tick SDUs in every cycle around the next tick
    tick = model.tick_high(cycle) + 1;
    if (model.tick_start_low(tick) < cycle + 8)
      tick++;
    low = model.tick_start_low(tick);
    high = model.tick_start_high(tick);
    threshold = model.tick_start_low(tick + 1);
    first = low - 2;
    count = int'(high - first) + 3;
    for (int i = 0; i < count; i++)
      items.push_back(send(16, 1, plan_of(POL_NOTICE, POL_NOTICE), first));

    // Write the short period within that tick, so that it applies from the next
    wait_cycle(high + 64);
    reg_write(ADDR_TICK_PERIOD, 7);
    if (cycle > threshold - 32) begin
      model.fail("bench: the TICK_PERIOD write ended too near a tick");
      return;
    end
    foreach (items[i]) begin
      wait_issued(items[i]);
      wait_returned(items[i].sdu);
    end

    // Split the SDUs by the tick at which they expired
    boundary = -1;
    later = 0;
    foreach (items[i]) begin
      if (items[i].sdu.first_cycle != first + i) begin
        model.fail($sformatf("bench: %s started in cycle %0d, not %0d", items[i].sdu.name(),
                             items[i].sdu.first_cycle, first + i));
        return;
      end
      if (items[i].sdu.return_cycle >= threshold) begin
        if (later == 0)
          boundary = items[i].sdu.first_cycle;
        later++;
      end else if (later != 0) begin
        model.fail($sformatf("%s, started in cycle %0d, expired a tick before an SDU started in cycle %0d",
                             items[i].sdu.name(), items[i].sdu.first_cycle, boundary));
      end
    end
    if (boundary < low || boundary > high) begin
      model.fail($sformatf("the one-tick timers give a tick start in cycle %0d, outside cycles %0d to %0d",
                           boundary, low, high));
      return;
    end
    model.tick_calibrated(tick + 1, boundary + 256, 0);
    note($sformatf("tick %0d starts in cycle %0d, ticks of 8 cycles from cycle %0d", tick, boundary,
                   boundary + 256));
    reg_read(ADDR_TICK_NOW, value);
    reg_read(ADDR_TICK_NOW, value);
  endtask

  // Find a first beat and a gap before the last beat so that a timer of whole ticks runs out exactly
  // 'ahead' cycles before the last beat is taken. Gaps are whole frames, so the last beat is offered in
  // its bank's slot.
  function automatic bit plan_expiry(int beats, int ahead, int gap_min, longint earliest, output longint start,
                                     output int gap, output int timer);
    longint last;
    longint expiry;
    for (start = earliest; start < earliest + 8; start++)
      for (gap = 4 * ((gap_min + 3) / 4); gap <= 4 * ((gap_min + 3) / 4) + 16; gap += 4) begin
        last = start + beats - 1 + gap + ((gap > 0) ? slot_wait : 0);
        expiry = last - ahead;
        if (model.tick_low(expiry) > model.tick_low(start)
            && model.tick_start_low(model.tick_low(expiry)) == expiry) begin
          timer = int'(model.tick_low(expiry) - model.tick_low(start));
          return 1;
        end
      end
    return 0;
  endfunction

  // Run one SDU of bearer 1 whose timer runs out 'ahead' cycles before its last beat is taken. In the
  // cycle after its handle, leg A reads it with head set and no data beats, or both legs report it
  // delivered. The read must get a single error beat, and the cause is checked once the sweep ends.
  // With 'others' set, one-beat SDUs started before it at the same phase expire at the same tick, so
  // the slice that it shares with them has their expiries queued. The legs report every SDU only
  // when told to, which keeps the ports free for the reports under test.
  task automatic expiry_on_issue(int beats, int ahead, bit by_reports, int others = 0, int gap_min = 0);
    pdcp_item item;
    pdcp_item crowd[$];
    pdcp_request read;
    pdcp_sdu s;
    longint start;
    longint earliest;
    int gap;
    int timer;
    int spread;
    int writes;
    int realized;
    int shared;
    string what;
    for (int attempt = 0; attempt < 3; attempt++) begin
      // Leave time for the bearer writes that the plan needs
      earliest = cycle + 12 + 4 * others;
      do begin
        if (!plan_expiry(beats, ahead, gap_min, earliest, start, gap, timer)) begin
          model.fail($sformatf("bench: no plan for a %0d-beat SDU expiring %0d cycles before its last beat",
                               beats, ahead));
          return;
        end
        spread = int'(model.tick_low(start) - model.tick_low(start - 4 * others));
        writes = !timer_held(1, timer);
        for (int d = 0; d <= spread && others > 0; d++)
          writes += !timer_held(8 + d, timer + d);
        earliest = start + 1;
      end while (start - 4 * others < cycle + 12 + 24 * writes);

      // Give SDUs started ticks earlier as many more ticks
      set_timer(1, timer);
      for (int d = 0; d <= spread && others > 0; d++)
        set_timer(8 + d, timer + d);
      if (cycle >= start - 4 * others) begin
        model.fail($sformatf("bench: bearers written by cycle %0d, after the planned start", cycle));
        return;
      end

      // Queue the one-beat SDUs and then the SDU under test
      crowd.delete();
      for (int i = others; i >= 1; i--)
        crowd.push_back(send(16, 8 + int'(model.tick_low(start) - model.tick_low(start - 4 * i)),
                             plan_of(POL_NONE, POL_NONE), start - 4 * i));
      item = make_item(16 * beats, 1, plan_of(POL_NONE, POL_NONE));
      if (gap > 0) begin
        item.gap_beat = beats - 1;
        item.gap_cycles = gap;
      end
      item.not_before = start;
      source.items.push_back(item);

      // Read or report in the cycle after the handle
      wait_issued(item);
      s = item.sdu;
      if (cycle != s.issue_cycle)
        model.fail($sformatf("bench: %s seen issued in cycle %0d, not %0d", s.name(), cycle, s.issue_cycle));
      if (by_reports)
        report_both(s, STATUS_DELIVERED, STATUS_DELIVERED, cycle + 1);
      else
        read = legs[0].queue_request(head_request(s, 0), cycle + 1);
      realized = int'(s.last_cycle - s.expiry_hi);
      what = $sformatf("%s of %0d beats, timer out %0d cycles before its last beat", s.name(), beats, realized);
      shared = 0;
      foreach (crowd[i])
        if (crowd[i].sdu.slice == s.slice && crowd[i].sdu.expiry_tick == s.expiry_tick)
          shared++;
      if (others > 0) begin
        what = $sformatf("%s, with %0d SDUs of its slice expiring at that tick", what, shared);
        if (shared < 3)
          model.fail($sformatf("bench: %s shares its slice and tick with %0d SDUs, not 3 or more", s.name(), shared));
      end

      // Check the read or the reports, then report the rest
      if (!by_reports) begin
        wait_leg_idle(0);
        if (read.burst == null || read.burst.taken_cycle != s.issue_cycle + 1)
          model.fail($sformatf("bench: leg A read of %s not taken in the cycle after the handle", what));
        else if (realized >= 0 && !(read.burst.errored && read.burst.delivered == 1))
          model.fail($sformatf("leg A read of %s in the cycle after the handle got %0d beats, not a single error beat",
                               what, read.burst.delivered));
        report_both(s, STATUS_DROPPED, STATUS_DROPPED, cycle + 1);
      end else begin
        wait_cycles(2);
        if (s.report_cycle[0] != s.issue_cycle + 1 || s.report_cycle[1] != s.issue_cycle + 1)
          model.fail($sformatf("bench: reports of %s taken in cycles %0d and %0d, not in the cycle after the handle",
                               what, s.report_cycle[0], s.report_cycle[1]));
      end
      foreach (crowd[i])
        report_both(crowd[i].sdu, STATUS_DROPPED, STATUS_DROPPED, cycle + 1);
      if (realized >= 0) begin
        expired_on_issue_sdus.push_back(s);
        expired_on_issue_cases.push_back($sformatf("%s, %s in the cycle after the handle,", what,
                                                   by_reports ? "reported delivered on both legs" : "read on leg A"));
      end

      // Learn the slot wait from a miss, and try again
      if (realized == ahead)
        return;
      if (gap > 0)
        slot_wait += realized - ahead;
      note($sformatf("%s, not %0d; planning again", what, ahead));
    end
    model.fail($sformatf("bench: a %0d-beat SDU did not expire %0d cycles before its last beat in three tries",
                         beats, ahead));
  endtask

  // Expire SDUs while they fill, with the tick up to four cycles before the last beat, and read or
  // report each in the cycle after its handle. Every one is released as expired.
  task automatic expiry_on_issue_sweep();
    int lengths[7] = '{2, 3, 4, 5, 6, 9, 66};
    logic [31:0] delivered[2];
    logic [31:0] expired[2];
    int serial;
    find_tick_start();
    serial = model.next_serial;
    expired_on_issue_sdus.delete();
    expired_on_issue_cases.delete();
    reg_read(ADDR_FREED_DELIVERED, delivered[0]);
    reg_read(ADDR_FREED_EXPIRED, expired[0]);

    note("two-beat SDU whose one-tick timer runs out in a gap of 24 cycles before its last beat");
    expiry_on_issue(2, 22, 0, 0, 24);
    expiry_on_issue(2, 22, 1, 0, 24);
    foreach (lengths[i]) begin
      note($sformatf("%0d-beat SDUs, timer out 0 to 4 cycles before the last beat", lengths[i]));
      for (int ahead = 0; ahead <= 4; ahead++) begin
        expiry_on_issue(lengths[i], ahead, 0);
        expiry_on_issue(lengths[i], ahead, 1);
      end
    end
    note("6-beat SDUs behind eight one-beat SDUs expiring at the same tick");
    for (int ahead = 0; ahead <= 4; ahead++) begin
      expiry_on_issue(6, ahead, 0, 8);
      expiry_on_issue(6, ahead, 1, 8);
    end
    wait_quiet("expiry on issue");

    // Require cause 2 for each, and count every SDU of the sweep as expired
    foreach (expired_on_issue_sdus[i])
      if (expired_on_issue_sdus[i].return_cause != CAUSE_EXPIRED)
        model.fail($sformatf("%s came back with cause %0d", expired_on_issue_cases[i],
                             expired_on_issue_sdus[i].return_cause));
    reg_read(ADDR_FREED_DELIVERED, delivered[1]);
    reg_read(ADDR_FREED_EXPIRED, expired[1]);
    if (delivered[1] != delivered[0] || expired[1] - expired[0] != 32'(model.next_serial - serial))
      model.fail($sformatf("FREED_DELIVERED went up by %0d and FREED_EXPIRED by %0d over %0d expired SDUs",
                           delivered[1] - delivered[0], expired[1] - expired[0], model.next_serial - serial));
    note($sformatf("%0d SDUs released as expired, %0d of them read or reported in the cycle after the handle",
                   model.next_serial - serial, expired_on_issue_sdus.size()));
  endtask

  // ---------------------------------------------------------------------
  // Expiry storm with ingress running

  task automatic test_storm();
    pdcp_item storm[$];
    pdcp_item later[$];
    pdcp_sdu by_slice[MAX_SLICES][$];
    pdcp_sdu raced[$];
    pdcp_sdu s;
    int capacity;
    int total;
    longint tick;
    longint expiry;
    int picked;
    int by_expiry;
    int by_reports;
    int raced_expired;
    int reused;
    power_up();
    set_bearer(8, 3, 1'b1, 1'b0);
    set_bearer(9, 2, 1'b1, 1'b0);
    set_bearer(10, 1, 1'b1, 1'b0);
    set_bearer(11, 2, 1'b1, 1'b0);
    capacity = ENTRIES * model.num_slices;
    total = capacity - 48;

    // offer one-beat SDUs whose timers all end at tick 3
    note($sformatf("%0d SDUs expiring at tick 3", total));
    while (storm.size() < total) begin
      if (!source.busy() && !source.valid) begin
        tick = model.tick_at(cycle + 1);
        if (tick >= 0 && tick == model.tick_at(cycle + 4)) begin
          if (tick > 2) begin
            model.fail("bench: the storm SDUs did not fit in three ticks");
            return;
          end
          storm.push_back(send(16, 8 + int'(tick), plan_of(POL_NONE, POL_NONE)));
        end
      end
      @(step_done);
    end

    // keep offering timed and plain SDUs behind the storm
    for (int i = 0; i < 600; i++)
      if (i % 2 == 0)
        later.push_back(send(16, 11, plan_of(POL_NOTICE, POL_NOTICE)));
      else
        later.push_back(send(rng.range(40, 200), 0, plan_of(POL_READ, POL_READ)));
    foreach (storm[i])
      wait_issued(storm[i]);

    // report the first and last entries of each slice while their expiries are queued
    foreach (storm[i])
      by_slice[storm[i].sdu.slice].push_back(storm[i].sdu);
    for (int slice = 0; slice < MAX_SLICES; slice++)
      by_slice[slice].sort(x) with (x.handle);
    expiry = (model.tick_start_low(3) + model.tick_start_high(3)) / 2;
    picked = 0;
    for (int rank = 0; rank < 12; rank++)
      for (int slice = 0; slice < MAX_SLICES; slice++) begin
        if (by_slice[slice].size() <= 2 * rank + 1)
          continue;
        s = by_slice[slice][by_slice[slice].size() - 1 - rank];
        report_both(s, STATUS_DELIVERED, STATUS_DROPPED, expiry + 24 + picked);
        raced.push_back(s);
        picked++;
        s = by_slice[slice][rank];
        report_both(s, STATUS_DROPPED, STATUS_DROPPED, expiry + 24 + picked);
        raced.push_back(s);
        picked++;
      end
    note($sformatf("%0d SDUs reported after the expiry in cycle %0d", picked, expiry));

    // hold the other storm SDUs until every queued expiry has been served, so only reported entries come free
    wait_cycle(expiry + 600);
    foreach (storm[i])
      if (!storm[i].sdu.report_queued[0])
        report_both(storm[i].sdu, STATUS_DROPPED, STATUS_DROPPED, cycle + 1);
    wait_quiet("storm", 400000);

    by_expiry = 0;
    by_reports = 0;
    raced_expired = 0;
    foreach (storm[i])
      if (storm[i].sdu.return_cause == CAUSE_EXPIRED)
        by_expiry++;
      else
        by_reports++;
    foreach (raced[i])
      if (raced[i].return_cause == CAUSE_EXPIRED)
        raced_expired++;
    note($sformatf("storm: %0d expired, %0d released by reports (%0d of %0d raced SDUs expired)", by_expiry,
                   by_reports, raced_expired, raced.size()));
    // count entries released by reports and reused while their slice's expiries were still queued
    reused = 0;
    foreach (raced[i])
      if (raced[i].return_cause != CAUSE_EXPIRED)
        foreach (later[j])
          if (later[j].sdu.handle == raced[i].handle
              && later[j].sdu.issue_cycle < expiry + 4 + by_slice[raced[i].slice].size())
            reused++;
    note($sformatf("%0d entries reused while their slice still had expiries queued", reused));
    foreach (later[i])
      if (later[i].bearer == 11 && later[i].sdu.return_cause != CAUSE_EXPIRED)
        model.fail($sformatf("%s came back with cause %0d", later[i].sdu.name(), later[i].sdu.return_cause));
    check_counters("storm");
  endtask

  // ---------------------------------------------------------------------
  // Full storage, short credits and a blocked free port

  task automatic wait_stalled(string what);
    longint last_count;
    longint still;
    last_count = -1;
    still = 0;
    while (still < 300) begin
      if (model.sdus_in == last_count && source.busy())
        still++;
      else
        still = 0;
      last_count = model.sdus_in;
      @(step_done);
      if (cycle > watchdog - 1000) begin
        model.fail($sformatf("%s never stalled", what));
        return;
      end
    end
    note($sformatf("%s: ingress stalled with %0d SDUs held", what, model.held_count));
  endtask

  task automatic test_limits();
    pdcp_plan plan;
    int capacity;
    legs[0].buffer = 5;
    legs[0].drain_every = 3;
    legs[1].buffer = 5;
    legs[1].drain_every = 1;
    power_up();
    capacity = ENTRIES * model.num_slices;

    // read long bursts through five-beat buffers
    note("long bursts with five credits");
    for (int i = 0; i < 4; i++) begin
      plan = random_plan(80, 400, 600, 2);
      void'(send(rng.range(2000, 4000), 0, plan));
    end
    wait_quiet("long bursts");
    legs[0].drain_every = 1;
    legs[0].grow_buffer(64);
    legs[1].grow_buffer(64);

    // use every entry
    note("all entries in use");
    legs[0].enabled = 0;
    legs[1].enabled = 0;
    for (int i = 0; i < capacity + 40; i++) begin
      plan = random_plan(80, 2, 2, 2);
      if (i % 8 != 0)
        plan.set_both(POL_REPORT);
      void'(send(16, i % 4, plan));
    end
    wait_stalled("entries full");
    if (model.held_count != capacity)
      model.fail($sformatf("ingress stalled with %0d of %0d entries held", model.held_count, capacity));
    legs[0].enabled = 1;
    legs[1].enabled = 1;
    wait_quiet("entries full");

    // use every chunk
    note("all chunks in use");
    legs[0].enabled = 0;
    legs[1].enabled = 0;
    // Leg A reads every SDU in full, so a chunk that was handed out twice shows in the data.
    for (int i = 0; i < capacity / 16 + 12; i++) begin
      plan = random_plan(80, 16, 64, 2);
      if (i % 4 != 0)
        plan.policy[1] = POL_REPORT;
      void'(send(1024, 0, plan));
    end
    wait_stalled("chunks full");
    legs[0].enabled = 1;
    legs[1].enabled = 1;
    wait_quiet("chunks full");

    // hold the free port off
    note("free port back-pressured");
    free_mode = FREE_NEVER;
    for (int i = 0; i < capacity + 20; i++) begin
      plan = plan_of(POL_REPORT, POL_REPORT);
      plan.delay[0] = rng.range(0, 4);
      plan.delay[1] = rng.range(0, 4);
      void'(send(16, 0, plan));
    end
    wait_stalled("free port blocked");
    if (model.held_count != capacity)
      model.fail($sformatf("ingress stalled with %0d of %0d handles out", model.held_count, capacity));
    free_mode = FREE_RANDOM;
    free_percent = 15;
    wait_cycles(2000);
    free_mode = FREE_ALWAYS;
    wait_quiet("free port back-pressured");
    check_counters("limits");
  endtask

  // ---------------------------------------------------------------------
  // Resets

  bit traffic_on;
  bit axil_traffic_on;
  int traffic_gap_percent;

  task automatic traffic();
    pdcp_plan plan;
    pdcp_item item;
    int bytes;
    forever begin
      if (traffic_on && core_phase == PHASE_RUN && source.items.size() < 2) begin
        plan = random_plan(80, 6, 16, 6);
        if (rng.chance(25))
          plan.policy[rng.range(0, 1)] = POL_REPORT;
        bytes = rng.range(16, 600);
        item = make_item(bytes, rng.range(0, 3), plan);
        if (rng.chance(traffic_gap_percent)) begin
          item.gap_beat = rng.range(1, 30);
          item.gap_cycles = rng.range(1, 9);
        end
        source.items.push_back(item);
      end
      @(step_done);
    end
  endtask

  task automatic axil_traffic();
    pdcp_axil_op op;
    logic [11:0] addresses[6] = '{ADDR_ID, ADDR_TICK_PERIOD, ADDR_BEARER, ADDR_BEARER + 12'h07C, 12'h00C, 12'h200};
    forever begin
      if (axil_traffic_on && !axil.busy() && axil_phase != PHASE_RESET) begin
        op = new();
        op.do_read = 1;
        op.read_address = addresses[rng.range(0, 5)];
        axil.ops.push_back(op);
      end
      @(step_done);
    end
  endtask

  // Hold one transfer on every core port through the reset, to be taken when it ends.
  task automatic offer_through_reset();
    pdcp_axil_op op;
    pdcp_request request;
    while (core_phase == PHASE_RUN)
      @(step_done);
    wait_cycle(core_reset_start + RESET_WINDOW + 1);
    void'(send(40, 0, plan_of(POL_READ, POL_READ)));
    request = legs[0].queue_request({11'h000, 1'b1, 8'd0, 2'd0, 10'd2}, cycle);
    legs[1].queue_report(0, STATUS_DELIVERED, cycle, null);
    op = new();
    op.do_read = 1;
    op.read_address = ADDR_TICK_PERIOD;
    axil.ops.push_back(op);
    while (core_phase != PHASE_RUN)
      @(step_done);
    wait_cycles(12);
    if (model.sdus_in == 0 || issued_list.size() == 0 || issued_list[0].first_cycle != core_leave)
      model.fail($sformatf("the PDCP beat offered through the reset was not taken in cycle %0d, the first after it",
                           core_leave));
    if (request.burst == null || request.burst.taken_cycle != core_leave)
      model.fail($sformatf("the read request offered through the reset was taken in cycle %0d, not %0d",
                           request.burst == null ? -1 : request.burst.taken_cycle, core_leave));
    if (legs[1].last_report_cycle != core_leave)
      model.fail($sformatf("the report offered through the reset was taken in cycle %0d, not %0d",
                           legs[1].last_report_cycle, core_leave));
  endtask

  task automatic settle(string what);
    traffic_on = 0;
    axil_traffic_on = 0;
    wait_quiet(what);
    check_counters(what);
    traffic_on = 1;
    axil_traffic_on = 1;
  endtask

  // Read the first SDU of an entry after a core reset with the token of the chunk that ended the
  // entry's SDU before it. The reset leaves that chunk unlinked, so the read must end in an error beat.
  task automatic token_across_reset();
    pdcp_item item;
    pdcp_sdu old_sdu;
    pdcp_sdu new_sdu;
    int chunk;
    note("token of a chunk linked before a core reset");
    old_sdu = null;
    for (int i = 0; i < 16 && old_sdu == null; i++) begin
      item = send(128, 0, plan_of(POL_NONE, POL_NONE), cycle + 1 + i % 4);
      wait_issued(item);
      if (item.sdu.slice == 0)
        old_sdu = item.sdu;
    end
    if (old_sdu == null) begin
      model.fail("bench: no SDU of two chunks reached slice 0");
      return;
    end
    learn_chunks(0, old_sdu);
    chunk = old_sdu.chunk_of[1];
    core_reset();

    // send one-chunk SDUs until one takes the same entry
    new_sdu = null;
    for (int i = 0; i < 16 && new_sdu == null; i++) begin
      item = send(16, 0, plan_of(POL_NONE, POL_NONE), cycle + 1 + i % 4);
      wait_issued(item);
      if (item.sdu.handle == old_sdu.handle)
        new_sdu = item.sdu;
    end
    if (new_sdu == null) begin
      model.fail($sformatf("bench: no SDU took handle %03h again after the core reset", old_sdu.handle));
      return;
    end
    request_at(0, head_request(new_sdu, 0), cycle + 1);
    wait_leg_idle(0);
    if (new_sdu.chunk_of[0] == chunk) begin
      model.fail($sformatf("bench: %s took chunk %0d again after the core reset", new_sdu.name(), chunk));
      return;
    end

    // read with the old tail chunk's token, which no SDU owns now
    model.chunk_known_free[0][chunk] = 1;
    request_at(1, {11'(new_sdu.handle), 1'b0, 8'(chunk), 2'd0, 10'd1}, cycle + 1);
    wait_leg_idle(1);
    model.chunk_known_free[0][chunk] = 0;
    release_held();
    wait_quiet("token across a core reset");
  endtask

  task automatic test_resets();
    power_up();
    token_across_reset();
    traffic_gap_percent = 0;
    fork
      traffic();
      axil_traffic();
    join_none
    traffic_on = 1;
    axil_traffic_on = 1;

    note("core reset alone in mid-traffic");
    wait_cycles(rng.range(600, 1200));
    fork
      core_reset();
      offer_through_reset();
    join
    wait_cycles(1500);
    settle("after the core reset");

    note("AXI4-Lite reset alone in mid-traffic");
    wait_cycles(rng.range(300, 900));
    axil_reset(AXIL_RESET_CYCLES, rng.range(1, 900));
    wait_cycles(1000);
    settle("after the AXI4-Lite reset");

    note("both resets together at their minimum length");
    wait_cycles(rng.range(300, 900));
    fork
      core_reset();
      axil_reset();
      offer_through_reset();
    join
    wait_cycles(1500);
    settle("after both resets");

    note("core reset from a random state");
    traffic_gap_percent = 30;
    for (int i = 0; i < 3; i++) begin
      wait_cycles(rng.range(200, 1500));
      if (i == 2)
        fork
          core_reset(CORE_RESET_CYCLES, rng.range(1, 900));
          axil_reset(AXIL_RESET_CYCLES + rng.range(0, 8), rng.range(1, 900));
        join
      else
        core_reset(CORE_RESET_CYCLES + rng.range(0, 20), rng.range(1, 900));
    end
    wait_cycles(1500);
    traffic_on = 0;
    axil_traffic_on = 0;
    wait_quiet("resets");
    check_counters("resets");
  endtask

  // ---------------------------------------------------------------------
  // Resets during AXI4-Lite transfers

  task automatic test_axil_resets();
    pdcp_axil_op op;
    pdcp_axil_op check;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] wanted;
    int refused;
    int aborted;
    int offset;
    refused = 0;
    aborted = 0;
    power_up();

    note("core reset in each cycle of a write and of a read");
    for (int step = 0; step < 48; step++) begin
      // the reset starts from eight cycles before the access is offered to fifteen after
      offset = step / 2 - 8;
      wait_axil_edge();
      op = new();
      if (step % 2 == 0) begin
        op.do_write = 1;
        op.write_address = ADDR_BEARER + 12'h01C;
        op.write_data = 32'h0002_0100 + 32'(step);
      end else begin
        op.do_read = 1;
        op.read_address = ADDR_BEARER + 12'h01C;
      end
      if (offset >= 0) begin
        axil.ops.push_back(op);
        wait_cycles(offset);
      end
      fork
        core_reset();
        begin
          if (offset < 0) begin
            wait_cycles(-offset);
            axil.ops.push_back(op);
          end
          while (core_phase == PHASE_RUN)
            @(step_done);
          wait_cycle(core_reset_start + RESET_WINDOW + 1);
          check = new();
          check.do_read = 1;
          check.read_address = ADDR_BEARER + 12'h01C;
          axil.ops.push_back(check);
        end
      join
      wait_cycles(60);
      if (!op.done)
        model.fail($sformatf("an AXI4-Lite %s offered %0d cycles after a core reset started was never answered",
                             op.do_write ? "write" : "read", -offset));
      if (!check.done)
        model.fail("the AXI4-Lite read offered through the core reset was never answered");
      if ((op.do_write ? op.write_response : op.read_response) == 2'b10)
        refused++;
      note($sformatf("%s accepted in cycle %0d, answered in cycle %0d with %0d; core reset from cycle %0d",
                     op.do_write ? "write" : "read", op.do_write ? op.write_accept : op.read_accept,
                     op.do_write ? op.write_answer : op.read_answer,
                     op.do_write ? op.write_response : op.read_response, core_reset_start));
    end
    note($sformatf("%0d of 48 accesses answered with SLVERR", refused));
    if (refused == 0)
      model.fail("no access was interrupted by the core reset");

    note("AXI4-Lite reset in each cycle of a write and of a read");
    for (int offset = 0; offset < 24; offset++) begin
      wait_axil_edge();
      old_value = model.bearer_value[8];
      wanted = 32'h0002_0000 + 32'(offset * 5 + 1);
      op = new();
      if (offset % 2 == 0) begin
        op.do_write = 1;
        op.write_address = ADDR_BEARER + 12'h020;
        op.write_data = wanted;
      end else begin
        op.do_read = 1;
        op.read_address = ADDR_TICK_PERIOD;
      end
      axil.ops.push_back(op);
      wait_cycles(offset / 2);
      rst_axil_n = 1'b0;
      wait_cycles(2 * AXIL_RESET_CYCLES);
      check = new();
      check.do_read = 1;
      check.read_address = ADDR_BEARER + 12'h020;
      check.check = 0;
      axil.ops.push_back(check);
      wait_axil_edge();
      rst_axil_n = 1'b1;
      while (!check.done)
        @(step_done);
      value = check.read_data;
      if (op.do_write) begin
        if (op.done && !op.aborted) begin
          if (value != wanted)
            model.fail($sformatf("BEARER[8] reads %08h after an answered write of %08h", value, wanted));
        end else if (!op.write_taken) begin
          if (value != old_value)
            model.fail($sformatf("BEARER[8] reads %08h after a write that was never taken", value));
        end else if (value != old_value && value != wanted) begin
          model.fail($sformatf("BEARER[8] reads %08h, neither %08h nor %08h", value, old_value, wanted));
        end
        model.bearer_settle(8, value);
      end
      if (op.do_read && op.done && !op.aborted && op.read_response != 2'b00)
        model.fail("a read answered across an AXI4-Lite reset was not OKAY");
      if (op.aborted)
        aborted++;
    end
    note($sformatf("%0d of 24 accesses aborted by the AXI4-Lite reset", aborted));
    if (aborted == 0)
      model.fail("no access was aborted by the AXI4-Lite reset");
    scan_mode_resets();
    core_reset_before_edge();
    check_counters("AXI4-Lite resets");
  endtask

  // Core resets with scan_mode high, each starting from four cycles before an access is offered
  // to one cycle after. The reset then skips its synchronizer, so the core must leave reset two
  // cycles sooner than in function.
  task automatic scan_mode_resets();
    pdcp_axil_op op;
    int offset;
    int refused;
    note("core reset with scan_mode high around a write and a read");
    scan_mode = 1'b1;
    refused = 0;
    for (int step = 0; step < 12; step++) begin
      offset = step / 2 - 4;
      wait_axil_edge();
      op = new();
      if (step % 2 == 0) begin
        op.do_write = 1;
        op.write_address = ADDR_BEARER + 12'h01C;
        op.write_data = 32'h0002_0200 + 32'(step);
      end else begin
        op.do_read = 1;
        op.read_address = ADDR_BEARER + 12'h01C;
      end
      if (offset >= 0) begin
        axil.ops.push_back(op);
        wait_cycles(offset);
      end
      fork
        core_reset();
        begin
          if (offset < 0) begin
            wait_cycles(-offset);
            axil.ops.push_back(op);
          end
        end
      join
      if (core_leave > core_release + SCAN_RESET_LEAVE)
        model.fail($sformatf("with scan_mode high the core left reset %0d cycles after the first edge that sampled rst_core_n high",
                             core_leave - core_release));
      wait_cycles(60);
      if (!op.done)
        model.fail($sformatf("an AXI4-Lite %s offered around a core reset with scan_mode high was never answered",
                             op.do_write ? "write" : "read"));
      if ((op.do_write ? op.write_response : op.read_response) == 2'b10)
        refused++;
    end
    scan_mode = 1'b0;
    note($sformatf("%0d of 12 accesses answered with SLVERR, the core out of reset %0d cycles after release",
                   refused, core_leave - core_release));
  endtask

  // A core reset that falls 10 ps before the clk_axil edge that first sees a write offered, and a second
  // write offered once the first is answered. Each write must be taken whole and answered once, after its
  // data, and the port may take a transfer only at the edge that samples the reset and at the next one.
  task automatic core_reset_before_edge();
    pdcp_axil_op first;
    pdcp_axil_op second;
    logic [31:0] value;
    realtime fall;
    realtime sampled;
    int edge_count;
    int addresses_taken;
    int data_taken;
    int responses_taken;
    bit address_take;
    bit data_take;
    bit response_take;
    note("core reset 10 ps before the clk_axil edge that first sees a write");
    while (axil.busy())
      @(step_done);
    wait_cycles(8);

    // Offer the first write, then drop rst_core_n just before the edge that sees it
    first = new();
    first.do_write = 1;
    first.write_address = ADDR_BEARER;
    first.write_data = 32'h0000_0123;
    second = new();
    second.do_write = 1;
    second.write_address = ADDR_TICK_PERIOD;
    second.write_data = 32'h0000_0456;
    axil.ops.push_back(first);
    wait_axil_edge();
    if (axil_awvalid !== 1'b1 || axil_wvalid !== 1'b1 || axil_awready !== 1'b0 || axil_arready !== 1'b0)
      model.fail("bench: the first write is not offered to an idle port");
    addresses_taken = 0;
    data_taken = 0;
    responses_taken = 0;
    fork
      core_reset(40, int'(period_ns * 500.0) - 10);
      begin
        @(negedge rst_core_n);
        fall = $realtime;
        @(posedge clk_axil);
        sampled = $realtime;
        if (sampled - fall < 0.005 || sampled - fall > 0.015)
          model.fail($sformatf("bench: rst_core_n fell %0.3f ns before the clk_axil edge, not 0.010", sampled - fall));
      end
      begin
        // Count the handshakes of each edge after the one that samples the reset
        edge_count = 0;
        while (!second.done && edge_count < 400) begin
          wait_axil_edge();
          edge_count++;
          if (first.done && !axil.busy())
            axil.ops.push_back(second);
          address_take = axil_awvalid && axil_awready === 1'b1;
          data_take = axil_wvalid && axil_wready === 1'b1;
          response_take = axil_bvalid === 1'b1 && axil_bready;
          if (edge_count >= 2 && core_phase != PHASE_RUN && (address_take || data_take
                                                            || (axil_arvalid && axil_arready === 1'b1)))
            model.fail($sformatf("the AXI4-Lite port took a transfer %0d clk_axil edges after the one that sampled rst_core_n low",
                                 edge_count));
          if (response_take && (responses_taken >= addresses_taken || responses_taken >= data_taken))
            model.fail($sformatf("AXI4-Lite write response %0d before its address and data were both taken (%0d, %0d)",
                                 responses_taken + 1, addresses_taken, data_taken));
          addresses_taken += int'(address_take);
          data_taken += int'(data_take);
          responses_taken += int'(response_take);
        end
      end
    join

    // Check each write once answered, then read both registers back
    if (!first.done || !second.done) begin
      model.fail($sformatf("AXI4-Lite writes around the core reset not answered (first %0b, second %0b)", first.done,
                           second.done));
      return;
    end
    if (addresses_taken != 2 || data_taken != 2 || responses_taken != 2)
      model.fail($sformatf("two AXI4-Lite writes took %0d addresses, %0d data and %0d responses", addresses_taken,
                           data_taken, responses_taken));
    note($sformatf("first write taken in cycle %0d and answered with %0d, second taken in cycle %0d and answered with %0d",
                   first.write_accept, first.write_response, second.write_accept, second.write_response));
    reg_read(ADDR_TICK_PERIOD, value);
    if (value != 32'h0000_0456)
      model.fail($sformatf("TICK_PERIOD reads %08h after a write of 00000456", value));
    reg_read(ADDR_BEARER, value);
    if (first.write_response == 2'b10 && value != BEARER_RESET)
      model.fail($sformatf("BEARER[0] reads %08h after a write answered with SLVERR in a core reset", value));
  endtask

  // ---------------------------------------------------------------------
  // Registers

  task automatic test_registers();
    pdcp_axil_op op;
    pdcp_item item;
    pdcp_plan plan;
    pdcp_sdu s;
    logic [31:0] value;
    logic [11:0] unmapped[6] = '{12'h00C, 12'h038, 12'h0FC, 12'h180, 12'h800, 12'hFFC};
    logic [11:0] read_only[6] = '{ADDR_ID, ADDR_TICK_NOW, ADDR_SDUS_IN, ADDR_ERROR_BEATS_B, ADDR_NOTICES_A,
                                  ADDR_NOTICES_B};
    power_up();

    // read the reset values
    note("reset values");
    reg_read(ADDR_ID, value);
    reg_read(ADDR_TICK_PERIOD, value);
    reg_read(ADDR_TICK_NOW, value);
    for (int b = 0; b < 32; b++)
      reg_read(ADDR_BEARER + 12'(4 * b), value);
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], value);
      if (value != 0)
        model.fail($sformatf("unmapped address %03h reads %08h", unmapped[i], value));
    end
    check_counters("reset values");

    // write with byte strobes
    note("writes with byte strobes");
    // A new period only counts from the next tick, so the period is kept short here.
    reg_write(ADDR_TICK_PERIOD, 32'hA5C3_9E17, 4'b0001);
    reg_read(ADDR_TICK_PERIOD, value);
    reg_write(ADDR_TICK_PERIOD, 32'h1200_0178, 4'b0110);
    reg_read(ADDR_TICK_PERIOD, value);
    reg_write(ADDR_TICK_PERIOD, 32'hFFFF_FFFF, 4'b1000);
    reg_read(ADDR_TICK_PERIOD, value);
    for (int i = 0; i < 24; i++) begin
      reg_write(ADDR_BEARER + 12'(4 * rng.range(0, 31)), 32'(rng.next()), 4'(rng.range(1, 15)));
      reg_read(ADDR_BEARER + 12'(4 * rng.range(0, 31)), value);
    end
    for (int b = 0; b < 32; b++)
      reg_read(ADDR_BEARER + 12'(4 * b), value);

    // write read-only, unmapped and unaligned addresses
    note("read-only, unmapped and unaligned addresses");
    foreach (read_only[i])
      reg_write(read_only[i], 32'hFFFF_FFFF);
    foreach (unmapped[i])
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    reg_read(ADDR_ID, value);
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], value);
      if (value != 0)
        model.fail($sformatf("unmapped address %03h reads %08h after a write", unmapped[i], value));
    end
    reg_write(ADDR_BEARER + 12'h00B, 32'h0003_0155);
    reg_read(ADDR_BEARER + 12'h009, value);
    reg_read(ADDR_BEARER + 12'h008, value);
    reg_read(12'h003, value);
    check_counters("after writes to read-only registers");

    // offer a read and a write in one cycle, to one address and to two
    note("read and write in one cycle");
    for (int i = 0; i < 6; i++) begin
      op = new();
      op.do_write = 1;
      op.do_read = 1;
      op.write_address = (i < 3) ? ADDR_BEARER + 12'h024 : ADDR_TICK_PERIOD;
      op.write_data = (i < 3) ? 32'(rng.next()) : 32'(rng.range(7, 2000));
      op.strobes = (i < 3) ? 4'(rng.range(1, 15)) : 4'b0011;
      op.read_address = (i % 3 == 2) ? ADDR_BEARER + 12'h028 : op.write_address;
      axil_run(op);
    end

    // offer address and data apart, and take responses slowly
    note("address and data apart, responses held");
    for (int i = 0; i < 8; i++) begin
      op = new();
      op.do_write = 1;
      op.write_address = ADDR_BEARER + 12'(4 * (12 + i));
      op.write_data = 32'(rng.next());
      op.data_delay = (i % 2 == 0) ? rng.range(1, 4) : 0;
      op.address_delay = (i % 2 == 1) ? rng.range(1, 4) : 0;
      axil_run(op);
    end
    axil.ready_percent = 25;
    for (int i = 0; i < 16; i++) begin
      if (i % 2 == 0)
        reg_write(ADDR_BEARER + 12'(4 * rng.range(12, 20)), 32'(rng.next()));
      else
        reg_read(ADDR_BEARER + 12'(4 * rng.range(12, 20)), value);
    end
    axil.ready_percent = 100;

    // time the ticks, including a period below the minimum
    for (int i = 0; i < 3; i++) begin
      value = (i == 0) ? 32'd3 : (i == 1) ? 32'd0 : 32'd100;
      note($sformatf("tick period written as %0d", value));
      reg_write(ADDR_TICK_PERIOD, value);
      calibrate_ticks(2);
      for (int j = 0; j < 12; j++) begin
        wait_cycles(rng.range(5, 60));
        reg_read(ADDR_TICK_NOW, value);
      end
    end

    // start an SDU in the second cycle after a bearer write's response
    note("bearer change boundary");
    reg_write(ADDR_TICK_PERIOD, 15);
    calibrate_ticks(1);
    set_bearer(12, 0, 1'b1, 1'b0);
    op = new();
    op.do_write = 1;
    op.write_address = ADDR_BEARER + 12'h030;
    op.write_data = 32'h0002_0000;
    axil_run(op);
    item = send(100, 12, plan_of(POL_NONE, POL_READ), cycle + 1);
    wait_issued(item);
    s = item.sdu;
    if (s.first_cycle != model.bearer_effect_cycle[12])
      model.fail($sformatf("bench: the boundary SDU started in cycle %0d, not %0d", s.first_cycle,
                           model.bearer_effect_cycle[12]));
    request_at(0, head_request(s, 2), cycle + 1);
    legs[0].queue_report(s.handle, STATUS_DELIVERED, cycle + 2, null);
    wait_quiet("bearer change");

    // compare the counters after mixed traffic
    note("counters after mixed traffic");
    set_bearer(13, 2, 1'b1, 1'b0);
    set_bearer(14, 0, 1'b0, 1'b1);
    for (int i = 0; i < 60; i++) begin
      plan = random_plan(60, 4, 12, 6);
      if (i % 5 == 0)
        plan.set_both(POL_NOTICE);
      void'(send(rng.range(16, 400), (i % 5 == 0) ? 13 : 12 + i % 3, plan));
    end
    wait_quiet("mixed traffic", 40000);
    check_counters("mixed traffic");
    notices_on_both_legs();

    // write the top byte of the period last, because a long period holds the next tick back
    reg_write(ADDR_TICK_PERIOD, 32'h5A12_3456, 4'b0100);
    reg_read(ADDR_TICK_PERIOD, value);
  endtask

  // Expire SDUs that both legs hold until their notice, whose two notices of one expiry can leave in
  // one cycle. The SDUs delivered on leg A owe a notice to leg B alone, which keeps the two counts apart.
  task automatic notices_on_both_legs();
    longint start_notices[2];
    longint start_pairs;
    longint added[2];
    longint pairs;
    note("notices on both legs in one cycle");
    set_bearer(15, 1, 1'b1, 1'b0);
    set_bearer(16, 0, 1'b1, 1'b0);
    start_notices = model.notices_sent;
    start_pairs = model.notice_pairs;
    for (int i = 0; i < 24; i++)
      void'(send(16, 15, plan_of(POL_NOTICE, POL_NOTICE)));
    for (int i = 0; i < 8; i++)
      void'(send(16 * (1 + i), 16, plan_of(POL_REPORT, POL_NOTICE)));
    wait_quiet("notices on both legs", 20000);
    check_counters("notices on both legs");

    // require both kinds of notice cycle
    added[0] = model.notices_sent[0] - start_notices[0];
    added[1] = model.notices_sent[1] - start_notices[1];
    pairs = model.notice_pairs - start_pairs;
    note($sformatf("%0d notices on leg A, %0d on leg B, %0d cycles with a notice on both", added[0], added[1],
                   pairs));
    if (pairs == 0)
      model.fail("no cycle had a notice on both legs");
    if (added[1] <= added[0])
      model.fail($sformatf("bench: leg B got %0d notices, not more than leg A's %0d", added[1], added[0]));
  endtask

  // ---------------------------------------------------------------------
  // Every entry and chunk of one slice

  task automatic wait_first_beat(pdcp_item item, int limit = 2000);
    longint deadline;
    deadline = cycle + limit;
    while (item.sdu == null) begin
      if (cycle > deadline) begin
        model.fail("an SDU's first beat was not taken in time");
        finish_bench();
      end
      @(step_done);
    end
  endtask

  task automatic wait_slice_empty(int slice, string what, int count = 0, int limit = 20000);
    longint deadline;
    deadline = cycle + limit;
    while (model.held_in_slice[slice] != count || source.busy() || source.valid || free_held
           || pdcp_free_valid === 1'b1) begin
      if (cycle > deadline) begin
        model.fail($sformatf("%s: slice %0d still holds %0d SDUs after %0d cycles", what, slice,
                             model.held_in_slice[slice], limit));
        dump_state();
        finish_bench();
      end
      @(step_done);
    end
  endtask

  task automatic wait_reports_sent(int leg, int limit = 20000);
    longint deadline;
    deadline = cycle + limit;
    while (legs[leg].reports.size() != 0 || legs[leg].reporting) begin
      if (cycle > deadline) begin
        model.fail($sformatf("leg %s did not send its reports", leg ? "B" : "A"));
        finish_bench();
      end
      @(step_done);
    end
  endtask

  // One leg drops each SDU first, then the other reads it in full and reports it with read_status, so
  // the storage must stay readable while one leg alone is pending. Leg B drops first, unless a_first
  // gives every entry to leg A or alternate gives it the even entries.
  function automatic int first_to_drop(pdcp_sdu s, bit alternate, bit a_first);
    return (a_first || (alternate && s.handle % 2 == 0)) ? 0 : 1;
  endfunction

  task automatic release_reading(pdcp_sdu list[$], bit alternate = 0, bit a_first = 0,
                                 int read_status = STATUS_DELIVERED);
    pdcp_plan plan;
    int first;
    foreach (list[i]) begin
      first = first_to_drop(list[i], alternate, a_first);
      if (list[i].serve[first] && !list[i].reported[first])
        legs[first].queue_report(list[i].handle, STATUS_DROPPED, cycle + 1, list[i]);
    end
    wait_reports_sent(0);
    wait_reports_sent(1);
    wait_cycles(8);
    foreach (list[i]) begin
      first = first_to_drop(list[i], alternate, a_first);
      if (list[i].serve[1 - first] && !list[i].reported[1 - first]) begin
        plan = plan_of(first ? POL_READ : POL_NONE, first ? POL_NONE : POL_READ);
        plan.head_max[1 - first] = 8;
        plan.cont_max[1 - first] = 8;
        plan.status[1 - first] = read_status;
        list[i].plan = plan;
        legs[1 - first].issued(list[i]);
      end
    end
    while (legs[0].reads.size() != 0 || legs[1].reads.size() != 0)
      @(step_done);
    wait_reports_sent(0);
    wait_reports_sent(1);
  endtask

  function automatic void slice_sdus(int slice, ref pdcp_sdu list[$]);
    list.delete();
    for (int entry = 0; entry < ENTRIES; entry++)
      if (model.by_handle[slice * ENTRIES + entry] != null)
        list.push_back(model.by_handle[slice * ENTRIES + entry]);
  endfunction

  // Hold every chunk of slice 0 in SDUs of two chunks, release half of them while the other half is
  // read, then read new SDUs of the released entries with tokens of chunks that they do not own.
  task automatic fill_chunks();
    pdcp_item item;
    pdcp_sdu old_sdus[$];
    pdcp_sdu new_sdus[$];
    pdcp_sdu live[$];
    pdcp_sdu o;
    bit used[CHUNKS];
    int stale;
    int taken;
    int leg;
    note("every chunk of slice 0 held by SDUs of two chunks");
    for (int i = 0; i < CHUNKS / 2; i++)
      item = send(128, 0, plan_of(POL_NONE, POL_NONE));
    wait_issued(item);
    slice_sdus(0, old_sdus);
    if (old_sdus.size() != CHUNKS / 2)
      model.fail($sformatf("slice 0 took %0d of %0d SDUs of two chunks", old_sdus.size(), CHUNKS / 2));

    // learn both chunks of each SDU
    foreach (old_sdus[i]) begin
      request_at(1, head_request(old_sdus[i], 0), cycle + 1);
      request_at(0, head_request(old_sdus[i], 4), cycle + 1);
    end
    wait_leg_idle(0, 20000);
    wait_leg_idle(1, 20000);

    // release the first half, and read the second half in full while its chunks stay held
    note("half of the chunks freed, the other half read");
    for (int i = 0; i < CHUNKS / 4; i++)
      live.push_back(old_sdus[i]);
    release_reading(live);
    for (int i = CHUNKS / 4; i < CHUNKS / 2; i++)
      request_at(1, head_request(old_sdus[i], 8), cycle + 1);
    wait_leg_idle(1, 20000);
    wait_slice_empty(0, "half of slice 0 released", CHUNKS / 4);

    // refill the freed entries with SDUs of one chunk and learn their chunks
    for (int i = 0; i < CHUNKS / 4; i++)
      item = send(16, 0, plan_of(POL_NONE, POL_NONE));
    wait_issued(item);
    slice_sdus(0, live);
    foreach (live[i])
      if (live[i].beats == 1) begin
        new_sdus.push_back(live[i]);
        request_at(0, head_request(live[i], 0), cycle + 1);
      end
    wait_leg_idle(0, 20000);

    // read each new SDU with the tokens of the old SDU of its entry
    foreach (used[c])
      used[c] = 0;
    foreach (live[i])
      foreach (live[i].chunk_of[k])
        if (live[i].chunk_of[k] < 0)
          model.fail($sformatf("bench: chunk %0d of %s is not known", k, live[i].name()));
        else
          used[live[i].chunk_of[k]] = 1;
    foreach (used[c])
      model.chunk_known_free[0][c] = !used[c];
    stale = 0;
    taken = 0;
    leg = 0;
    foreach (new_sdus[i])
      foreach (old_sdus[j]) begin
        o = old_sdus[j];
        if (o.handle != new_sdus[i].handle || o.state != SDU_RETURNED)
          continue;
        foreach (o.chunk_of[k])
          if (o.chunk_of[k] >= 0 && new_sdus[i].chunk_of[0] != o.chunk_of[k]) begin
            if (used[o.chunk_of[k]])
              taken++;
            else
              stale++;
            request_at(leg, {11'(new_sdus[i].handle), 1'b0, 8'(o.chunk_of[k]), 2'd0, 10'd1}, cycle + 1);
            leg = 1 - leg;
          end
      end
    wait_leg_idle(0, 20000);
    wait_leg_idle(1, 20000);
    foreach (used[c])
      model.chunk_known_free[0][c] = 0;
    note($sformatf("%0d reads with tokens of freed chunks, %0d with tokens of chunks of other SDUs", stale, taken));
    if (stale == 0 || taken == 0)
      model.fail("bench: the refill left no stale token of each kind to read");
    refill_again(new_sdus);
    release_held(STATUS_DROPPED, 0);
    wait_slice_empty(0, "chunks of slice 0");
  endtask

  // The first refill reuses chunks of the released SDUs, and which ones depends on where the earlier
  // steps left the chunk pool's pick. Free the first refill alone, refill its entries once more and
  // read each new SDU with the token of the chunk that the first refill held in its entry, so the
  // chunks that the first refill reused are read stale too.
  task automatic refill_again(pdcp_sdu first[$]);
    pdcp_item item;
    pdcp_sdu live[$];
    pdcp_sdu second[$];
    bit used[CHUNKS];
    int stale;
    int taken;
    int leg;
    int chunk;
    note("the refilled entries freed, refilled again and read with the tokens of the first refill");
    foreach (first[i])
      report_both(first[i], STATUS_DROPPED, STATUS_DROPPED, cycle + 1);
    wait_slice_empty(0, "first refill released", model.held_in_slice[0] - first.size());
    for (int i = 0; i < first.size(); i++)
      item = send(16, 0, plan_of(POL_NONE, POL_NONE));
    wait_issued(item);
    slice_sdus(0, live);
    foreach (live[i])
      if (live[i].beats == 1) begin
        second.push_back(live[i]);
        request_at(0, head_request(live[i], 0), cycle + 1);
      end
    wait_leg_idle(0, 20000);

    // read each SDU of the second refill with the token of the first refill's chunk in its entry
    foreach (used[c])
      used[c] = 0;
    foreach (live[i])
      foreach (live[i].chunk_of[k])
        if (live[i].chunk_of[k] >= 0)
          used[live[i].chunk_of[k]] = 1;
    foreach (used[c])
      model.chunk_known_free[0][c] = !used[c];
    stale = 0;
    taken = 0;
    leg = 0;
    foreach (second[i])
      foreach (first[j]) begin
        chunk = first[j].chunk_of[0];
        if (first[j].handle != second[i].handle || first[j].state != SDU_RETURNED || chunk < 0
            || chunk == second[i].chunk_of[0])
          continue;
        if (used[chunk])
          taken++;
        else
          stale++;
        request_at(leg, {11'(second[i].handle), 1'b0, 8'(chunk), 2'd0, 10'd1}, cycle + 1);
        leg = 1 - leg;
      end
    wait_leg_idle(0, 20000);
    wait_leg_idle(1, 20000);
    foreach (used[c])
      model.chunk_known_free[0][c] = 0;
    note($sformatf("%0d reads with tokens of freed chunks, %0d with tokens of chunks of other SDUs", stale, taken));
    if (stale == 0)
      model.fail("bench: the second refill left no stale token to read");
  endtask

  // Walk the entries of slice 0 in order, each SDU held so that the next takes the next entry.
  // Entry k gets one of five kinds in each pass, so over five passes every entry gets each:
  // 0, a one-tick timer that runs out while the SDU fills, with reports for the filling entry;
  // 1, a 70-tick timer held by both legs; 2, no timer, delivered on leg A at once, so leg B is
  // owed a notice; 3, a one-tick timer racing leg B's delivery; 4, as 0 with a two-tick timer,
  // which can't run out before the entry's timer row is written.
  task automatic entry_pass(int pass);
    pdcp_item items[$];
    pdcp_item item;
    pdcp_sdu s;
    pdcp_plan plan;
    int kind;
    longint bound;
    bit waiting;
    note($sformatf("entry pass %0d over slice 0", pass));
    for (int k = 0; k < ENTRIES; k++) begin
      kind = (k + pass) % 5;
      plan = plan_of(POL_NONE, POL_NONE);
      case (kind)
        0: begin
          item = make_item(32, 1, plan);
          item.gap_beat = 1;
          item.gap_cycles = 24;
        end
        4: begin
          item = make_item(32, 3, plan);
          item.gap_beat = 1;
          item.gap_cycles = 40;
        end
        1: item = make_item(16, 2, plan);
        2: begin
          plan.policy[0] = POL_REPORT;
          item = make_item(16, 0, plan);
        end
        default: begin
          plan.policy[1] = POL_REPORT;
          item = make_item(16, 1, plan);
        end
      endcase
      source.items.push_back(item);
      items.push_back(item);
      wait_first_beat(item);
      // Slice 0 alone has free entries, and the SDUs before this one hold theirs.
      if (kind == 0 || kind == 4) begin
        legs[0].queue_report(k, STATUS_DELIVERED, cycle + 4, null);
        legs[1].queue_report(k, STATUS_DROPPED, cycle + 6, null);
      end
    end
    wait_issued(item);

    // wait for every owed notice, or until the checks have passed their deadlines
    bound = cycle + 4000;
    do begin
      @(step_done);
      waiting = 0;
      foreach (items[i]) begin
        s = items[i].sdu;
        for (int leg = 0; leg < 2; leg++)
          if (s.serve[leg] && !s.reported[leg] && (s.timer != 0 || s.owed_delivery[leg] > 0) && s.notices[leg] == 0)
            waiting = 1;
      end
    end while (waiting && cycle < bound);
    wait_cycles(32);
    release_held(STATUS_DROPPED, 0);
    wait_slice_empty(0, $sformatf("entry pass %0d", pass));
  endtask

  // Fill slice 0 with SDUs that all expire at one tick, free every 24th entry just before it, and
  // refill those while the expiries of the others wait in the queue. The stride is not a power of
  // two, so the refilled entries and those still waiting differ in every bit of their index.
  task automatic slice_storm();
    pdcp_item items[$];
    pdcp_item refill[$];
    pdcp_item item;
    pdcp_sdu s;
    longint tick;
    longint start_tick;
    longint expiry;
    longint bound;
    bit waiting;
    int freed;
    note("slice 0 storm with its entries refilled while expiries wait");
    reg_write(ADDR_TICK_PERIOD, 255);
    calibrate_ticks(1);
    start_tick = model.tick_high(cycle) + 1;
    for (int b = 0; b < 8; b++)
      set_bearer(4 + b, 8 - b, 1'b1, 1'b0);
    wait_cycle(model.tick_start_high(start_tick) + 1);

    // start each SDU well inside a tick, with the timer that ends at start_tick + 8
    while (items.size() < ENTRIES) begin
      tick = model.tick_at(cycle + 1);
      if (tick >= 0 && tick == model.tick_at(cycle + 6)) begin
        if (tick - start_tick > 7) begin
          model.fail("bench: the slice 0 storm did not fit in eight ticks");
          return;
        end
        item = make_item(16, 4 + int'(tick - start_tick), plan_of(POL_NONE, POL_NONE));
        source.items.push_back(item);
        items.push_back(item);
        wait_first_beat(item);
      end else begin
        @(step_done);
      end
    end
    wait_issued(item);

    // release every 24th entry by reports ahead of the expiry
    expiry = model.tick_start_high(start_tick + 8);
    freed = 0;
    foreach (items[i]) begin
      s = items[i].sdu;
      if (s.handle % 24 == 5) begin
        report_both(s, STATUS_DROPPED, STATUS_DROPPED, expiry - 400);
        freed++;
      end
    end
    wait_cycle(expiry + 8);
    for (int i = 0; i < freed; i++) begin
      item = send(16, 0, plan_of(POL_NONE, POL_NONE));
      refill.push_back(item);
    end

    // wait for every expiry notice
    bound = cycle + 6000;
    do begin
      @(step_done);
      waiting = 0;
      foreach (items[i]) begin
        s = items[i].sdu;
        for (int leg = 0; leg < 2; leg++)
          if (s.state == SDU_LIVE && !s.reported[leg] && s.notices[leg] == 0)
            waiting = 1;
      end
    end while (waiting && cycle < bound);
    wait_issued(item);
    wait_cycles(32);
    release_held(STATUS_DROPPED, 0);
    wait_slice_empty(0, "slice 0 storm");
  endtask

  // With ticks of eight cycles, a tick spans two frames of the slice. Each pass allocates every
  // entry of slice 0 in turn, one a tick, with a timer of whole turns of the wheel, and the second
  // pass is shifted by one frame. So every entry is allocated once in the frame in which the scan
  // reads the row that its timer will expire in, and its bit must survive the scan's write-back.
  task automatic wheel_turn_sweep();
    pdcp_item items[$];
    longint first;
    longint start;
    note("every entry of slice 0 with a timer of whole wheel turns, allocated in each frame of a tick");
    reg_write(ADDR_TICK_PERIOD, 7);
    calibrate_ticks(1);
    set_bearer(12, WHEEL_SWEEP_TIMER, 1'b1, 1'b0);
    first = 0;
    for (int pass = 0; pass < 2; pass++) begin
      items.delete();
      start = cycle + 16;
      while (pass == 1 && (start - first) % 8 != 4)
        start++;
      for (int i = 0; i < ENTRIES; i++)
        items.push_back(send(16, 12, plan_of(POL_NOTICE, POL_NOTICE), start + 8 * i));
      foreach (items[i])
        wait_first_beat(items[i]);
      if (pass == 0)
        first = items[0].sdu.first_cycle;
      else if ((items[0].sdu.first_cycle - first) % 8 != 4)
        model.fail($sformatf("bench: the second wheel pass started in cycle %0d, not 4 modulo 8 after cycle %0d",
                             items[0].sdu.first_cycle, first));
      foreach (items[i])
        if (items[i].sdu.first_cycle != items[0].sdu.first_cycle + 8 * i) begin
          model.fail($sformatf("bench: SDU %0d of the wheel pass started in cycle %0d, not one tick after the last",
                               i, items[i].sdu.first_cycle));
          break;
        end
      // The bench can't place these starts between ticks, so it bounds each return here: the timer's
      // ticks, and 400 cycles for the release, both notices, both drops and the free port.
      wait_slice_empty(0, $sformatf("wheel pass %0d", pass), 0, 4000);
      foreach (items[i])
        if (items[i].sdu.return_cycle > items[i].sdu.first_cycle + 8 * (WHEEL_SWEEP_TIMER + 1) + 400)
          model.fail($sformatf("%s came back in cycle %0d, more than %0d ticks after its first beat in cycle %0d",
                               items[i].sdu.name(), items[i].sdu.return_cycle, WHEEL_SWEEP_TIMER + 1,
                               items[i].sdu.first_cycle));
    end
    window_sweep();
    reg_write(ADDR_TICK_PERIOD, 8);
    calibrate_ticks();
  endtask

  // A timer of one turn and one tick lets an entry come free after 65 ticks, so a pass can take at most
  // 130 entries at two a tick. The sweep therefore takes slice 0 in two windows of 128 entries, the
  // upper one first, with every other entry of slice 0 held. SDUs go in every frame, so each pass
  // puts every other entry of the window in the frame of a row scan, and the second pass the others.
  // Even SDUs are served by leg A alone and odd ones by leg B alone, which keeps each leg's notices
  // below one a tick.
  task automatic window_sweep();
    pdcp_item items[$];
    pdcp_item holders[$];
    pdcp_sdu held[$];
    longint first;
    longint start;
    longint bound;
    int low;
    note("each window of 128 entries of slice 0 with a timer of one wheel turn and a tick, two SDUs a tick");
    set_bearer(13, WINDOW_SWEEP_TIMER, 1'b0, 1'b0);
    set_bearer(14, WINDOW_SWEEP_TIMER, 1'b0, 1'b1);

    // hold every entry of slice 0
    for (int i = 0; i < ENTRIES; i++)
      holders.push_back(send(16, 0, plan_of(POL_NONE, POL_NONE)));
    wait_issued(holders[ENTRIES - 1]);

    first = 0;
    for (int window = 1; window >= 0; window--) begin
      low = 128 * window;

      // free the window's entries in order, one a cycle
      held.delete();
      foreach (holders[i])
        if (holders[i].sdu.state == SDU_LIVE && holders[i].sdu.handle >= low && holders[i].sdu.handle < low + 128)
          held.push_back(holders[i].sdu);
      held.sort(s) with (s.handle);
      foreach (held[i])
        report_both(held[i], STATUS_DROPPED, STATUS_DROPPED, cycle + 1);
      wait_slice_empty(0, $sformatf("window %0d freed", window), ENTRIES - 128);
      check_return_order(held, $sformatf("window %0d freed", window));

      for (int pass = 0; pass < 2; pass++) begin
        items.delete();
        start = cycle + 16;
        while (first != 0 && (start - first) % 8 != 4 * pass)
          start++;
        for (int i = 0; i < 128; i++)
          items.push_back(send(16, 13 + i % 2, plan_of(POL_NOTICE, POL_NOTICE), start + 4 * i));
        foreach (items[i])
          wait_first_beat(items[i]);
        if (first == 0)
          first = items[0].sdu.first_cycle;
        else if ((items[0].sdu.first_cycle - first) % 8 != 4 * pass)
          model.fail($sformatf("bench: window pass started in cycle %0d, in the wrong frame for cycle %0d",
                               items[0].sdu.first_cycle, first));
        foreach (items[i])
          if (items[i].sdu.first_cycle != items[0].sdu.first_cycle + 4 * i) begin
            model.fail($sformatf("bench: SDU %0d of the window pass started in cycle %0d, not one frame after the last",
                                 i, items[i].sdu.first_cycle));
            break;
          end
        wait_slice_empty(0, $sformatf("window %0d pass %0d", window, pass), ENTRIES - 128, 4000);

        // check the entries, and bound each return as in the whole-turn sweep
        foreach (items[i]) begin
          if (items[i].sdu.handle != low + i)
            model.fail($sformatf("bench: SDU %0d of the window pass took handle %03h, not %03h", i,
                                 items[i].sdu.handle, low + i));
          bound = items[i].sdu.first_cycle + 8 * (WINDOW_SWEEP_TIMER + 1) + 400;
          if (items[i].sdu.return_cycle > bound)
            model.fail($sformatf("%s came back in cycle %0d, more than %0d ticks after its first beat in cycle %0d",
                                 items[i].sdu.name(), items[i].sdu.return_cycle, WINDOW_SWEEP_TIMER + 1,
                                 items[i].sdu.first_cycle));
        end
      end

      // hold the window again
      for (int i = 0; i < 128; i++)
        holders.push_back(send(16, 0, plan_of(POL_NONE, POL_NONE)));
      wait_issued(holders[holders.size() - 1]);
    end

    // release slice 0
    held.delete();
    slice_sdus(0, held);
    foreach (held[i])
      report_both(held[i], STATUS_DROPPED, STATUS_DROPPED, cycle + 1);
    wait_slice_empty(0, "window sweep");
  endtask

  task automatic test_fill();
    pdcp_item item;
    pdcp_sdu held_sdus[$];
    pdcp_sdu slice_list[$];
    int capacity;
    longint bound;
    bit waiting;
    power_up();
    reg_write(ADDR_TICK_PERIOD, 8);
    calibrate_ticks();
    set_bearer(1, 1, 1'b1, 1'b0);
    set_bearer(2, 70, 1'b1, 1'b0);
    set_bearer(3, 2, 1'b1, 1'b0);

    // hold every entry of every slice
    capacity = ENTRIES * model.num_slices;
    note($sformatf("holding all %0d entries", capacity));
    for (int i = 0; i < capacity; i++)
      item = send(16, 0, plan_of(POL_NONE, POL_NONE));
    wait_issued(item);
    if (model.held_count != capacity)
      model.fail($sformatf("%0d of %0d entries held", model.held_count, capacity));

    // empty slice 0, so it alone takes the SDUs that follow
    slice_sdus(0, slice_list);
    release_reading(slice_list);
    wait_slice_empty(0, "slice 0 emptied");

    // refill slice 0, and free each entry by two drops, leg A's first, so no entry may count as delivered
    note("every entry of slice 0 dropped on leg A, then read and dropped on leg B");
    for (int i = 0; i < ENTRIES; i++)
      item = send(16, 0, plan_of(POL_NONE, POL_NONE));
    wait_issued(item);
    slice_sdus(0, slice_list);
    if (slice_list.size() != ENTRIES)
      model.fail($sformatf("slice 0 took %0d of %0d SDUs", slice_list.size(), ENTRIES));
    legs[0].echo_reports = 1;
    release_reading(slice_list, 0, 1, STATUS_DROPPED);
    legs[0].echo_reports = 0;
    wait_slice_empty(0, "slice 0 dropped on both legs");
    wheel_turn_sweep();

    fill_chunks();
    for (int pass = 0; pass < 5; pass++)
      entry_pass(pass);
    slice_storm();

    // deliver every SDU of the other slices on leg B, which owes leg A a notice for each
    note("leg B delivers every entry of the other slices");
    for (int slice = 1; slice < model.num_slices; slice++) begin
      slice_sdus(slice, slice_list);
      foreach (slice_list[i])
        held_sdus.push_back(slice_list[i]);
    end
    legs[1].echo_reports = 1;
    foreach (held_sdus[i])
      legs[1].queue_report(held_sdus[i].handle, STATUS_DELIVERED, cycle + 1, held_sdus[i]);
    wait_reports_sent(1);
    legs[1].echo_reports = 0;
    bound = cycle + 3000;
    do begin
      @(step_done);
      waiting = 0;
      foreach (held_sdus[i])
        if (held_sdus[i].notices[0] == 0)
          waiting = 1;
    end while (waiting && cycle < bound);
    wait_cycles(32);

    // release the other slices
    note("releasing the other slices");
    legs[0].echo_reports = 1;
    release_reading(held_sdus, 1);
    wait_quiet("fill");
    legs[0].echo_reports = 0;

    // hold every entry again, deliver each on leg A and drop it on leg B once its notice comes
    note("leg A delivers every entry of every slice, leg B drops each on its notice");
    for (int i = 0; i < capacity; i++)
      item = send(16, 0, plan_of(POL_NONE, POL_NOTICE));
    wait_issued(item);
    held_sdus.delete();
    for (int h = 0; h < HANDLES; h++)
      if (model.by_handle[h] != null)
        held_sdus.push_back(model.by_handle[h]);
    if (held_sdus.size() != capacity)
      model.fail($sformatf("%0d of %0d entries held for the last round", held_sdus.size(), capacity));
    foreach (held_sdus[i])
      legs[0].queue_report(held_sdus[i].handle, STATUS_DELIVERED, cycle + 1, held_sdus[i]);
    wait_quiet("fill");
    delivery_after_expiry();
    check_counters("fill");
  endtask

  // Handles released in the order of the list, one slice's entries in ascending order, must come
  // back in that order, since the slice frees the lowest released entry first.
  task automatic check_return_order(pdcp_sdu list[$], string what);
    for (int i = 1; i < list.size(); i++)
      if (list[i].return_cycle <= list[i - 1].return_cycle) begin
        model.fail($sformatf("%s: %s came back in cycle %0d, not after %s (cycle %0d), whose release started first",
                             what, list[i].name(), list[i].return_cycle, list[i - 1].name(),
                             list[i - 1].return_cycle));
        return;
      end
  endtask

  // Every entry of every slice expires while both legs hold it. Once both notices have come and
  // every release has surely started, leg A delivers each SDU and leg B drops it 64 cycles later.
  // The release has begun, so the delivery owes leg B no second notice.
  task automatic delivery_after_expiry();
    pdcp_item item;
    pdcp_sdu list[$];
    longint settled;
    longint bound;
    bit waiting;
    note("every entry of every slice expires, then leg A delivers it and leg B drops it");
    reg_write(ADDR_TICK_PERIOD, 8);
    calibrate_ticks(1);
    set_bearer(15, 2, 1'b1, 1'b0);
    for (int i = 0; i < ENTRIES * model.num_slices; i++)
      item = send(16, 15, plan_of(POL_NONE, POL_NONE));
    wait_issued(item);

    // take the slices in turn, so that every slice frees its entries at once
    for (int entry = 0; entry < ENTRIES; entry++)
      for (int slice = 0; slice < model.num_slices; slice++)
        if (model.by_handle[slice * ENTRIES + entry] != null)
          list.push_back(model.by_handle[slice * ENTRIES + entry]);

    // wait for both notices of every SDU, past the latest release
    settled = 0;
    foreach (list[i])
      if (model.release_deadline(list[i]) > settled)
        settled = model.release_deadline(list[i]);
    bound = cycle + 8000;
    do begin
      wait_cycles(16);
      waiting = cycle <= settled;
      foreach (list[i])
        if (list[i].notices[0] == 0 || list[i].notices[1] == 0)
          waiting = 1;
    end while (waiting && cycle < bound);

    foreach (list[i]) begin
      legs[0].queue_report(list[i].handle, STATUS_DELIVERED, cycle + 1, list[i]);
      legs[1].queue_report(list[i].handle, STATUS_DROPPED, cycle + 64, list[i]);
    end
    wait_quiet("delivery after expiry");
  endtask

  // ---------------------------------------------------------------------
  // Random traffic

  task automatic test_random();
    int count;
    int bearer;
    int bytes;
    int timer[32];
    bit dup[32];
    bit locked[32];
    pdcp_plan plan;
    pdcp_item item;
    pdcp_axil_op op;
    logic [31:0] value;
    if (!$value$plusargs("sdus=%d", count))
      count = 300;
    for (int leg = 0; leg < 2; leg++) begin
      legs[leg].buffer = rng.range(5, 48);
      legs[leg].drain_every = rng.range(1, 3);
    end
    power_up();
    free_mode = FREE_RANDOM;
    free_percent = rng.range(30, 100);
    axil.ready_percent = rng.range(40, 100);
    note($sformatf("buffers %0d and %0d, drain every %0d and %0d cycles, free port ready %0d%%",
                   legs[0].buffer, legs[1].buffer, legs[0].drain_every, legs[1].drain_every, free_percent));
    reg_write(ADDR_TICK_PERIOD, 31);
    calibrate_ticks(2);
    for (int b = 0; b < 32; b++) begin
      timer[b] = rng.chance(40) ? rng.range(1, 40) : 0;
      dup[b] = rng.chance(75);
      set_bearer(b, timer[b], dup[b], 1'(rng.range(0, 1)));
    end

    for (int i = 0; i < count; i++) begin
      // change a bearer now and then, never under an SDU that uses it
      if (i % 100 == 50) begin
        bearer = rng.range(0, 31);
        while (source.busy() || source.valid)
          @(step_done);
        timer[bearer] = rng.chance(50) ? rng.range(1, 40) : 0;
        dup[bearer] = rng.chance(75);
        set_bearer(bearer, timer[bearer], dup[bearer], 1'(rng.range(0, 1)));
      end
      if (i % 37 == 0) begin
        op = new();
        op.do_read = 1;
        op.read_address = rng.chance(50) ? ADDR_TICK_NOW : ADDR_ID;
        axil.ops.push_back(op);
      end
      while (source.items.size() >= 2)
        @(step_done);
      bearer = rng.range(0, 31);
      case (rng.range(0, 19))
        0: bytes = 9000;
        1, 2, 3, 4, 5: bytes = rng.range(257, 2000);
        default: bytes = rng.range(1, 256);
      endcase
      plan = random_plan(70, 20, 64, 30);
      for (int leg = 0; leg < 2; leg++)
        case (rng.range(0, 9))
          0, 1: plan.policy[leg] = POL_REPORT;
          2: plan.policy[leg] = (timer[bearer] != 0 && dup[bearer]) ? POL_NOTICE : POL_READ;
          default: plan.policy[leg] = POL_READ;
        endcase
      item = make_item(bytes, bearer, plan);
      if (rng.chance(20)) begin
        item.gap_beat = rng.range(1, (bytes + 15) / 16);
        item.gap_cycles = rng.range(1, 40);
      end
      if (rng.chance(10))
        item.length_field = rng.range(0, 16383);
      source.items.push_back(item);
    end
    wait_quiet("random traffic", 300000);
    free_mode = FREE_ALWAYS;
    axil.ready_percent = 100;
    check_counters("random traffic");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "events": test_events();
      "timers": test_timers();
      "storm": test_storm();
      "limits": test_limits();
      "resets": test_resets();
      "axil": test_axil_resets();
      "registers": test_registers();
      "random": test_random();
      "fill": test_fill();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    model = new();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(longint'(seed));
    source = new(model, rng);
    legs[0] = new(0, model, rng);
    legs[1] = new(1, model, rng);
    axil = new(model, rng);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    watchdog = 400000;
    free_mode = FREE_ALWAYS;
    free_percent = 100;
    free_held = 0;
    core_phase = PHASE_RESET;
    core_reset_start = 0;
    core_release = 0;
    core_leave = 0;
    core_leave_missed = 0;
    core_resets_seen = 0;
    core_restart_pending = 0;
    core_reset_axil_pending = 0;
    core_reset_axil_seen = 0;
    axil_phase = PHASE_RESET;
    axil_reset_start = 0;
    axil_release = 0;
    axil_resets_seen = 0;
    axil_restart_pending = 0;
    axil_restart_deadline = 0;
    reset_acted_once = 0;
    axil_reset_acted_once = 0;
    axil_step = 0;
    traffic_on = 0;
    axil_traffic_on = 0;
    traffic_gap_percent = 0;
    free_held_handle = '0;
    free_held_cause = '0;
    source.hold = 1;
    legs[0].hold = 1;
    legs[1].hold = 1;
    axil.hold = 1;
    pdcp_valid = 1'b0;
    pdcp_data = '0;
    pdcp_desc = '0;
    pdcp_last = 1'b0;
    pdcp_bytes = '0;
    pdcp_free_ready = 1'b0;
    lega_req_valid = 1'b0;
    lega_req = '0;
    lega_ack_valid = 1'b0;
    lega_ack = '0;
    lega_credit = 1'b0;
    legb_req_valid = 1'b0;
    legb_req = '0;
    legb_ack_valid = 1'b0;
    legb_ack = '0;
    legb_credit = 1'b0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
    cycle = 0;
    axil_cycle = 0;
    $display("[0] test %s, seed %0d, clk_core period %0.4f ns", test_name, seed, period_ns);

    // run the bench cycle at every falling edge of clk_core, once everything exists
    fork
      forever begin
        @(negedge clk_core);
        bench_step();
      end
    join_none
    run_test();
    finish_bench();
  end

endmodule
