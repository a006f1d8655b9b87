// weta-PDCP top level

module pdcp_top #(
  parameter int NUM_SLICES = 6,
  parameter int SCAN_CHAINS = 4 * NUM_SLICES + 4
) (
  // Clocks and resets
  input  logic                   clk_core,
  input  logic                   clk_axil,
  input  logic                   rst_core_n,
  input  logic                   rst_axil_n,

  // PDCP ingress
  input  logic                   pdcp_valid,
  output logic                   pdcp_ready,
  input  logic [127:0]           pdcp_data,
  input  logic [47:0]            pdcp_desc,
  input  logic                   pdcp_last,
  input  logic [3:0]             pdcp_bytes,
  output logic                   pdcp_handle_valid,
  output logic [10:0]            pdcp_handle,

  // Free port
  output logic                   pdcp_free_valid,
  input  logic                   pdcp_free_ready,
  output logic [10:0]            pdcp_free_handle,
  output logic [1:0]             pdcp_free_cause,

  // Leg A
  input  logic                   lega_req_valid,
  output logic                   lega_req_ready,
  input  logic [31:0]            lega_req,
  output logic                   lega_valid,
  output logic [127:0]           lega_data,
  output logic [1:0]             lega_kind,
  output logic                   lega_last,
  output logic                   lega_end,
  output logic [3:0]             lega_bytes,
  output logic [9:0]             lega_token,
  input  logic                   lega_credit,
  input  logic                   lega_ack_valid,
  output logic                   lega_ack_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]            lega_ack,
  // verilator lint_on UNUSEDSIGNAL
  output logic                   lega_notice_valid,
  output logic [10:0]            lega_notice_handle,

  // Leg B
  input  logic                   legb_req_valid,
  output logic                   legb_req_ready,
  input  logic [31:0]            legb_req,
  output logic                   legb_valid,
  output logic [127:0]           legb_data,
  output logic [1:0]             legb_kind,
  output logic                   legb_last,
  output logic                   legb_end,
  output logic [3:0]             legb_bytes,
  output logic [9:0]             legb_token,
  input  logic                   legb_credit,
  input  logic                   legb_ack_valid,
  output logic                   legb_ack_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]            legb_ack,
  // verilator lint_on UNUSEDSIGNAL
  output logic                   legb_notice_valid,
  output logic [10:0]            legb_notice_handle,

  // AXI4-Lite
  input  logic                   axil_awvalid,
  output logic                   axil_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]            axil_awaddr,
  input  logic [2:0]             axil_awprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   axil_wvalid,
  output logic                   axil_wready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]            axil_wdata,
  input  logic [3:0]             axil_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic                   axil_bvalid,
  input  logic                   axil_bready,
  output logic [1:0]             axil_bresp,
  input  logic                   axil_arvalid,
  output logic                   axil_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]            axil_araddr,
  input  logic [2:0]             axil_arprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic                   axil_rvalid,
  input  logic                   axil_rready,
  output logic [31:0]            axil_rdata,
  output logic [1:0]             axil_rresp,

  // Scan
  input  logic                   scan_mode,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Reset stages from the synchronizer to the flops: the hub's pipeline has
  // all of them, and each slice holds the last SLICE_RESET_STAGES itself.
  localparam int RESET_STAGES = 4;
  localparam int SLICE_RESET_STAGES = 2;
  localparam int TOP_RESET_STAGES = RESET_STAGES - SLICE_RESET_STAGES;

  // Each leg's buses between the hub and a slice have one station each way,
  // in the column's part of the leg's side channel.
  localparam int BUS_STATIONS = 1;
  localparam int NUM_COLUMNS = (NUM_SLICES + 1) / 2;

  // Resets
  logic                        core_rst_sync;
  logic                        axil_rst;
  logic                        core_rst_axil;
  logic                        hub_rst_early;
  logic                        hub_rst;
  logic [NUM_SLICES-1:0]       slice_rst;

  // Frame and ticks
  logic [1:0]                  frame_now;
  logic [1:0]                  spine_frame;
  logic [9:0]                  tick_now;
  logic                        spine_tick_advance;
  logic [9:0]                  spine_tick_now;
  logic [31:0][11:0]           bearer_cfg;

  // Spine
  logic                        ing_valid;
  logic [2:0]                  ing_slice;
  logic [7:0]                  ing_entry;
  logic                        ing_first;
  logic                        ing_last;
  logic [3:0]                  ing_bytes;
  logic [127:0]                ing_data;
  logic [47:0]                 ing_desc;
  logic [9:0]                  ing_expiry;
  logic                        ing_timed;
  logic [1:0]                  ing_legs;

  // Leg A command channel
  logic                        a_cmd_valid;
  logic [2:0]                  a_cmd_slice;
  logic [7:0]                  a_cmd_entry;
  logic                        a_cmd_head;
  logic                        a_cmd_first;
  logic [7:0]                  a_cmd_chunk;
  logic [1:0]                  a_cmd_beat;
  logic [2:0]                  a_cmd_count;
  logic                        a_cmd_final;
  logic                        a_ack_valid;
  logic [2:0]                  a_ack_slice;
  logic [7:0]                  a_ack_entry;
  logic                        a_ack_delivered;
  logic [2:0]                  a_poll_slice;
  logic                        a_poll_free;

  // Leg B command channel
  logic                        b_cmd_valid;
  logic [2:0]                  b_cmd_slice;
  logic [7:0]                  b_cmd_entry;
  logic                        b_cmd_head;
  logic                        b_cmd_first;
  logic [7:0]                  b_cmd_chunk;
  logic [1:0]                  b_cmd_beat;
  logic [2:0]                  b_cmd_count;
  logic                        b_cmd_final;
  logic                        b_ack_valid;
  logic [2:0]                  b_ack_slice;
  logic [7:0]                  b_ack_entry;
  logic                        b_ack_delivered;
  logic [2:0]                  b_poll_slice;

  // Westbound buses, one per slice
  logic [NUM_SLICES-1:0]        a_out_valid;
  logic [NUM_SLICES-1:0][127:0] a_out_data;
  logic [NUM_SLICES-1:0][1:0]   a_out_kind;
  logic [NUM_SLICES-1:0]        a_out_last;
  logic [NUM_SLICES-1:0]        a_out_end;
  logic [NUM_SLICES-1:0][3:0]   a_out_bytes;
  logic [NUM_SLICES-1:0][9:0]   a_out_token;
  logic [NUM_SLICES-1:0]        a_rep_notice;
  logic [NUM_SLICES-1:0][7:0]   a_rep_entry;
  logic [NUM_SLICES-1:0]        a_rep_drop;
  logic [NUM_SLICES-1:0]        a_rep_free;
  logic [NUM_SLICES-1:0][7:0]   a_rep_free_entry;
  logic [NUM_SLICES-1:0][1:0]   a_rep_free_cause;
  logic [NUM_SLICES-1:0][1:0]   a_rep_chunks;
  logic [NUM_SLICES-1:0]        b_out_valid;
  logic [NUM_SLICES-1:0][127:0] b_out_data;
  logic [NUM_SLICES-1:0][1:0]   b_out_kind;
  logic [NUM_SLICES-1:0]        b_out_last;
  logic [NUM_SLICES-1:0]        b_out_end;
  logic [NUM_SLICES-1:0][3:0]   b_out_bytes;
  logic [NUM_SLICES-1:0][9:0]   b_out_token;
  logic [NUM_SLICES-1:0]        b_rep_notice;
  logic [NUM_SLICES-1:0][7:0]   b_rep_entry;
  logic [NUM_SLICES-1:0]        b_rep_drop;

  // Westbound buses merged over every slice
  logic                         a_bus_valid;
  logic [127:0]                 a_bus_data;
  logic [1:0]                   a_bus_kind;
  logic                         a_bus_last;
  logic                         a_bus_end;
  logic [3:0]                   a_bus_bytes;
  logic [9:0]                   a_bus_token;
  logic                         a_bus_notice;
  logic [7:0]                   a_bus_entry;
  logic                         a_bus_drop;
  logic                         a_bus_free;
  logic [7:0]                   a_bus_free_entry;
  logic [1:0]                   a_bus_free_cause;
  logic [1:0]                   a_bus_chunks;
  logic                         b_bus_valid;
  logic [127:0]                 b_bus_data;
  logic [1:0]                   b_bus_kind;
  logic                         b_bus_last;
  logic                         b_bus_end;
  logic [3:0]                   b_bus_bytes;
  logic [9:0]                   b_bus_token;
  logic                         b_bus_notice;
  logic [7:0]                   b_bus_entry;
  logic                         b_bus_drop;

  // Free port and counters
  logic                        free_taken;
  logic [10:0]                 free_taken_handle;
  logic [1:0]                  free_taken_cause;
  logic                        hub_drop_a;
  logic                        slice_drop_a;
  logic                        error_beat_a;
  logic                        hub_drop_b;
  logic                        slice_drop_b;
  logic                        error_beat_b;

  // AXI4-Lite access
  logic                        access_req;
  logic                        access_write;
  logic [9:0]                  access_addr;
  logic [23:0]                 access_wdata;
  logic [2:0]                  access_wstrb;
  logic                        access_ack;
  logic [31:0]                 access_rdata;

  // Synchronize the core reset and carry it to the hub
  pdcp_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out   (core_rst_sync)
  );

  pdcp_reset_pipe #(
    .DEPTH (RESET_STAGES - 1)
  ) u_hub_reset_pipe (
    .clk     (clk_core),
    .rst_in  (core_rst_sync),
    .rst_out (hub_rst_early)
  );

  // Split off the last stage, because the spine's frame copy leaves reset a cycle early
  pdcp_reset_pipe #(
    .DEPTH (1)
  ) u_hub_reset_last (
    .clk     (clk_core),
    .rst_in  (hub_rst_early),
    .rst_out (hub_rst)
  );

  // Synchronize both resets for the AXI4-Lite side
  pdcp_reset_sync u_axil_reset_sync (
    .clk       (clk_axil),
    .rst_in_n  (rst_axil_n),
    .scan_mode (scan_mode),
    .rst_out   (axil_rst)
  );

  pdcp_reset_sync u_core_reset_sync_axil (
    .clk       (clk_axil),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out   (core_rst_axil)
  );

  // Count the frame
  pdcp_hub_frame u_frame (
    .clk_core    (clk_core),
    .rst         (hub_rst),
    .rst_early   (hub_rst_early),
    .frame_now   (frame_now),
    .spine_frame (spine_frame)
  );

  // Registers
  pdcp_hub_regs #(
    .NUM_SLICES (NUM_SLICES)
  ) u_regs (
    .clk_core           (clk_core),
    .rst                (hub_rst),
    .access_req         (access_req),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_wstrb       (access_wstrb),
    .access_ack         (access_ack),
    .access_rdata       (access_rdata),
    .sdu_issued         (pdcp_handle_valid),
    .free_taken         (free_taken),
    .free_cause         (free_taken_cause),
    .hub_drop_a         (hub_drop_a),
    .slice_drop_a       (slice_drop_a),
    .hub_drop_b         (hub_drop_b),
    .slice_drop_b       (slice_drop_b),
    .error_beat_a       (error_beat_a),
    .error_beat_b       (error_beat_b),
    .notice_a           (lega_notice_valid),
    .notice_b           (legb_notice_valid),
    .bearer_cfg         (bearer_cfg),
    .tick_now           (tick_now),
    .spine_tick_advance (spine_tick_advance),
    .spine_tick_now     (spine_tick_now)
  );

  // AXI4-Lite slave
  pdcp_axil_slave u_axil (
    .clk_axil      (clk_axil),
    .rst_axil      (axil_rst),
    .core_rst_sync (core_rst_axil),
    .core_rst_hub  (hub_rst),
    .scan_en       (scan_en),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr[11:2]),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata[23:0]),
    .axil_wstrb    (axil_wstrb[2:0]),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr[11:2]),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .access_req    (access_req),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_wstrb  (access_wstrb),
    .access_ack    (access_ack),
    .access_rdata  (access_rdata)
  );

  // Ingress and allocator
  pdcp_hub_ingress #(
    .NUM_SLICES (NUM_SLICES),
    .STATIONS   (BUS_STATIONS)
  ) u_ingress (
    .clk_core          (clk_core),
    .rst               (hub_rst),
    .scan_en           (scan_en),
    .frame_now         (frame_now),
    .tick_now          (tick_now),
    .bearer_cfg        (bearer_cfg),
    .pdcp_valid        (pdcp_valid),
    .pdcp_ready        (pdcp_ready),
    .pdcp_data         (pdcp_data),
    .pdcp_desc         (pdcp_desc),
    .pdcp_last         (pdcp_last),
    .pdcp_bytes        (pdcp_bytes),
    .pdcp_handle_valid (pdcp_handle_valid),
    .pdcp_handle       (pdcp_handle),
    .ing_valid         (ing_valid),
    .ing_slice         (ing_slice),
    .ing_entry         (ing_entry),
    .ing_first         (ing_first),
    .ing_last          (ing_last),
    .ing_bytes         (ing_bytes),
    .ing_data          (ing_data),
    .ing_desc          (ing_desc),
    .ing_expiry        (ing_expiry),
    .ing_timed         (ing_timed),
    .ing_legs          (ing_legs),
    .poll_slice        (a_poll_slice),
    .rep_chunks        (a_bus_chunks),
    .free_taken        (free_taken),
    .free_handle       (free_taken_handle)
  );

  // Freed handles
  pdcp_hub_free #(
    .STATIONS (BUS_STATIONS)
  ) u_free (
    .clk_core         (clk_core),
    .rst              (hub_rst),
    .poll_slice       (a_poll_slice),
    .rep_free         (a_bus_free),
    .rep_free_entry   (a_bus_free_entry),
    .rep_free_cause   (a_bus_free_cause),
    .poll_free        (a_poll_free),
    .pdcp_free_valid  (pdcp_free_valid),
    .pdcp_free_ready  (pdcp_free_ready),
    .pdcp_free_handle (pdcp_free_handle),
    .pdcp_free_cause  (pdcp_free_cause),
    .taken            (free_taken),
    .taken_handle     (free_taken_handle),
    .taken_cause      (free_taken_cause)
  );

  // Leg A
  pdcp_hub_leg #(
    .NUM_SLICES (NUM_SLICES),
    .LINK_PHASE (1),
    .STATIONS   (BUS_STATIONS)
  ) u_leg_a (
    .clk_core          (clk_core),
    .rst               (hub_rst),
    .scan_en           (scan_en),
    .frame_now         (frame_now),
    .req_valid         (lega_req_valid),
    .req_ready         (lega_req_ready),
    .req               (lega_req),
    .out_valid         (lega_valid),
    .out_data          (lega_data),
    .out_kind          (lega_kind),
    .out_last          (lega_last),
    .out_end           (lega_end),
    .out_bytes         (lega_bytes),
    .out_token         (lega_token),
    .credit            (lega_credit),
    .ack_valid         (lega_ack_valid),
    .ack_ready         (lega_ack_ready),
    .ack               (lega_ack[15:3]),
    .notice_valid      (lega_notice_valid),
    .notice_handle     (lega_notice_handle),
    .cmd_valid         (a_cmd_valid),
    .cmd_slice         (a_cmd_slice),
    .cmd_entry         (a_cmd_entry),
    .cmd_head          (a_cmd_head),
    .cmd_first         (a_cmd_first),
    .cmd_chunk         (a_cmd_chunk),
    .cmd_beat          (a_cmd_beat),
    .cmd_count         (a_cmd_count),
    .cmd_final         (a_cmd_final),
    .rep_ack_valid     (a_ack_valid),
    .rep_ack_slice     (a_ack_slice),
    .rep_ack_entry     (a_ack_entry),
    .rep_ack_delivered (a_ack_delivered),
    .poll_slice        (a_poll_slice),
    .bus_valid         (a_bus_valid),
    .bus_data          (a_bus_data),
    .bus_kind          (a_bus_kind),
    .bus_last          (a_bus_last),
    .bus_end           (a_bus_end),
    .bus_bytes         (a_bus_bytes),
    .bus_token         (a_bus_token),
    .bus_notice        (a_bus_notice),
    .bus_notice_entry  (a_bus_entry),
    .bus_drop          (a_bus_drop),
    .hub_drop          (hub_drop_a),
    .slice_drop        (slice_drop_a),
    .error_beat        (error_beat_a)
  );

  // Leg B
  pdcp_hub_leg #(
    .NUM_SLICES (NUM_SLICES),
    .LINK_PHASE (2),
    .STATIONS   (BUS_STATIONS)
  ) u_leg_b (
    .clk_core          (clk_core),
    .rst               (hub_rst),
    .scan_en           (scan_en),
    .frame_now         (frame_now),
    .req_valid         (legb_req_valid),
    .req_ready         (legb_req_ready),
    .req               (legb_req),
    .out_valid         (legb_valid),
    .out_data          (legb_data),
    .out_kind          (legb_kind),
    .out_last          (legb_last),
    .out_end           (legb_end),
    .out_bytes         (legb_bytes),
    .out_token         (legb_token),
    .credit            (legb_credit),
    .ack_valid         (legb_ack_valid),
    .ack_ready         (legb_ack_ready),
    .ack               (legb_ack[15:3]),
    .notice_valid      (legb_notice_valid),
    .notice_handle     (legb_notice_handle),
    .cmd_valid         (b_cmd_valid),
    .cmd_slice         (b_cmd_slice),
    .cmd_entry         (b_cmd_entry),
    .cmd_head          (b_cmd_head),
    .cmd_first         (b_cmd_first),
    .cmd_chunk         (b_cmd_chunk),
    .cmd_beat          (b_cmd_beat),
    .cmd_count         (b_cmd_count),
    .cmd_final         (b_cmd_final),
    .rep_ack_valid     (b_ack_valid),
    .rep_ack_slice     (b_ack_slice),
    .rep_ack_entry     (b_ack_entry),
    .rep_ack_delivered (b_ack_delivered),
    .poll_slice        (b_poll_slice),
    .bus_valid         (b_bus_valid),
    .bus_data          (b_bus_data),
    .bus_kind          (b_bus_kind),
    .bus_last          (b_bus_last),
    .bus_end           (b_bus_end),
    .bus_bytes         (b_bus_bytes),
    .bus_token         (b_bus_token),
    .bus_notice        (b_bus_notice),
    .bus_notice_entry  (b_bus_entry),
    .bus_drop          (b_bus_drop),
    .hub_drop          (hub_drop_b),
    .slice_drop        (slice_drop_b),
    .error_beat        (error_beat_b)
  );

  // Eastbound buses, from each column's station
  localparam int A_EAST_WIDTH = 45;
  localparam int B_EAST_WIDTH = 44;

  logic [A_EAST_WIDTH-1:0]                  a_east_bus;
  logic [B_EAST_WIDTH-1:0]                  b_east_bus;
  logic [NUM_COLUMNS-1:0][A_EAST_WIDTH-1:0] a_east_column;
  logic [NUM_COLUMNS-1:0][B_EAST_WIDTH-1:0] b_east_column;

  assign a_east_bus = {a_cmd_valid, a_cmd_slice, a_cmd_entry, a_cmd_head, a_cmd_first, a_cmd_chunk, a_cmd_beat,
                       a_cmd_count, a_cmd_final, a_ack_valid, a_ack_slice, a_ack_entry, a_ack_delivered,
                       a_poll_slice, a_poll_free};
  assign b_east_bus = {b_cmd_valid, b_cmd_slice, b_cmd_entry, b_cmd_head, b_cmd_first, b_cmd_chunk, b_cmd_beat,
                       b_cmd_count, b_cmd_final, b_ack_valid, b_ack_slice, b_ack_entry, b_ack_delivered,
                       b_poll_slice};

  // Slices
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    logic         a_cmd_valid_s;
    logic [2:0]   a_cmd_slice_s;
    logic [7:0]   a_cmd_entry_s;
    logic         a_cmd_head_s;
    logic         a_cmd_first_s;
    logic [7:0]   a_cmd_chunk_s;
    logic [1:0]   a_cmd_beat_s;
    logic [2:0]   a_cmd_count_s;
    logic         a_cmd_final_s;
    logic         a_ack_valid_s;
    logic [2:0]   a_ack_slice_s;
    logic [7:0]   a_ack_entry_s;
    logic         a_ack_delivered_s;
    logic [2:0]   a_poll_slice_s;
    logic         a_poll_free_s;
    logic         b_cmd_valid_s;
    logic [2:0]   b_cmd_slice_s;
    logic [7:0]   b_cmd_entry_s;
    logic         b_cmd_head_s;
    logic         b_cmd_first_s;
    logic [7:0]   b_cmd_chunk_s;
    logic [1:0]   b_cmd_beat_s;
    logic [2:0]   b_cmd_count_s;
    logic         b_cmd_final_s;
    logic         b_ack_valid_s;
    logic [2:0]   b_ack_slice_s;
    logic [7:0]   b_ack_entry_s;
    logic         b_ack_delivered_s;
    logic [2:0]   b_poll_slice_s;

    assign {a_cmd_valid_s, a_cmd_slice_s, a_cmd_entry_s, a_cmd_head_s, a_cmd_first_s, a_cmd_chunk_s, a_cmd_beat_s,
            a_cmd_count_s, a_cmd_final_s, a_ack_valid_s, a_ack_slice_s, a_ack_entry_s, a_ack_delivered_s,
            a_poll_slice_s, a_poll_free_s} = a_east_column[s % NUM_COLUMNS];
    assign {b_cmd_valid_s, b_cmd_slice_s, b_cmd_entry_s, b_cmd_head_s, b_cmd_first_s, b_cmd_chunk_s, b_cmd_beat_s,
            b_cmd_count_s, b_cmd_final_s, b_ack_valid_s, b_ack_slice_s, b_ack_entry_s, b_ack_delivered_s,
            b_poll_slice_s} = b_east_column[s % NUM_COLUMNS];

    pdcp_reset_pipe #(
      .DEPTH (TOP_RESET_STAGES)
    ) u_reset_pipe (
      .clk     (clk_core),
      .rst_in  (core_rst_sync),
      .rst_out (slice_rst[s])
    );

    pdcp_slice u_slice (
      .clk_core         (clk_core),
      .rst_core         (slice_rst[s]),
      .slice_id         (3'(s)),
      .ing_valid        (ing_valid),
      .ing_slice        (ing_slice),
      .ing_entry        (ing_entry),
      .ing_first        (ing_first),
      .ing_last         (ing_last),
      .ing_bytes        (ing_bytes),
      .ing_data         (ing_data),
      .ing_desc         (ing_desc),
      .ing_expiry       (ing_expiry),
      .ing_timed        (ing_timed),
      .ing_legs         (ing_legs),
      .tick_advance     (spine_tick_advance),
      .tick_now         (spine_tick_now),
      .frame            (spine_frame),
      .a_cmd_valid      (a_cmd_valid_s),
      .a_cmd_slice      (a_cmd_slice_s),
      .a_cmd_entry      (a_cmd_entry_s),
      .a_cmd_head       (a_cmd_head_s),
      .a_cmd_first      (a_cmd_first_s),
      .a_cmd_chunk      (a_cmd_chunk_s),
      .a_cmd_beat       (a_cmd_beat_s),
      .a_cmd_count      (a_cmd_count_s),
      .a_cmd_final      (a_cmd_final_s),
      .a_ack_valid      (a_ack_valid_s),
      .a_ack_slice      (a_ack_slice_s),
      .a_ack_entry      (a_ack_entry_s),
      .a_ack_delivered  (a_ack_delivered_s),
      .a_poll_slice     (a_poll_slice_s),
      .a_poll_free      (a_poll_free_s),
      .b_cmd_valid      (b_cmd_valid_s),
      .b_cmd_slice      (b_cmd_slice_s),
      .b_cmd_entry      (b_cmd_entry_s),
      .b_cmd_head       (b_cmd_head_s),
      .b_cmd_first      (b_cmd_first_s),
      .b_cmd_chunk      (b_cmd_chunk_s),
      .b_cmd_beat       (b_cmd_beat_s),
      .b_cmd_count      (b_cmd_count_s),
      .b_cmd_final      (b_cmd_final_s),
      .b_ack_valid      (b_ack_valid_s),
      .b_ack_slice      (b_ack_slice_s),
      .b_ack_entry      (b_ack_entry_s),
      .b_ack_delivered  (b_ack_delivered_s),
      .b_poll_slice     (b_poll_slice_s),
      .a_out_valid      (a_out_valid[s]),
      .a_out_data       (a_out_data[s]),
      .a_out_kind       (a_out_kind[s]),
      .a_out_last       (a_out_last[s]),
      .a_out_end        (a_out_end[s]),
      .a_out_bytes      (a_out_bytes[s]),
      .a_out_token      (a_out_token[s]),
      .a_rep_notice     (a_rep_notice[s]),
      .a_rep_entry      (a_rep_entry[s]),
      .a_rep_drop       (a_rep_drop[s]),
      .a_rep_free       (a_rep_free[s]),
      .a_rep_free_entry (a_rep_free_entry[s]),
      .a_rep_free_cause (a_rep_free_cause[s]),
      .a_rep_chunks     (a_rep_chunks[s]),
      .b_out_valid      (b_out_valid[s]),
      .b_out_data       (b_out_data[s]),
      .b_out_kind       (b_out_kind[s]),
      .b_out_last       (b_out_last[s]),
      .b_out_end        (b_out_end[s]),
      .b_out_bytes      (b_out_bytes[s]),
      .b_out_token      (b_out_token[s]),
      .b_rep_notice     (b_rep_notice[s]),
      .b_rep_entry      (b_rep_entry[s]),
      .b_rep_drop       (b_rep_drop[s]),
      .scan_en          (scan_en),
      .scan_in          (scan_in[4*s +: 4]),
      .scan_out         (scan_out[4*s +: 4])
    );
  end

  // Stations and westbound merges, column by column. In its leg's side
  // channel, each column registers the commands for its two slices, joins
  // the two slices' westbound buses, registers the result and joins it to
  // the bus from the columns further east, so that a single bus a leg runs
  // west to the hub.
  localparam int A_WIDTH = 170;
  localparam int B_WIDTH = 157;

  logic [NUM_SLICES-1:0][A_WIDTH-1:0]  a_slice_bus;
  logic [NUM_SLICES-1:0][B_WIDTH-1:0]  b_slice_bus;
  logic [NUM_COLUMNS-1:0][A_WIDTH-1:0] a_column_bus;
  logic [NUM_COLUMNS-1:0][B_WIDTH-1:0] b_column_bus;
  logic [NUM_COLUMNS-1:0][A_WIDTH-1:0] a_station_bus;
  logic [NUM_COLUMNS-1:0][B_WIDTH-1:0] b_station_bus;
  logic [NUM_COLUMNS-1:0][A_WIDTH-1:0] a_chain_bus;
  logic [NUM_COLUMNS-1:0][B_WIDTH-1:0] b_chain_bus;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice_bus
    assign a_slice_bus[s] = {a_out_valid[s], a_out_data[s], a_out_kind[s], a_out_last[s], a_out_end[s],
                             a_out_bytes[s], a_out_token[s], a_rep_notice[s], a_rep_entry[s], a_rep_drop[s],
                             a_rep_free[s], a_rep_free_entry[s], a_rep_free_cause[s], a_rep_chunks[s]};
    assign b_slice_bus[s] = {b_out_valid[s], b_out_data[s], b_out_kind[s], b_out_last[s], b_out_end[s],
                             b_out_bytes[s], b_out_token[s], b_rep_notice[s], b_rep_entry[s], b_rep_drop[s]};
  end

  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_column
    pdcp_bus_station #(
      .WIDTH (A_EAST_WIDTH)
    ) u_east_a (
      .clk_core (clk_core),
      .in_bus   (a_east_bus),
      .out_bus  (a_east_column[c])
    );

    pdcp_bus_station #(
      .WIDTH (B_EAST_WIDTH)
    ) u_east_b (
      .clk_core (clk_core),
      .in_bus   (b_east_bus),
      .out_bus  (b_east_column[c])
    );

    if (c + NUM_COLUMNS < NUM_SLICES) begin : g_pair
      pdcp_bus_merge #(
        .WIDTH (A_WIDTH)
      ) u_pair_a (
        .first  (a_slice_bus[c]),
        .second (a_slice_bus[c + NUM_COLUMNS]),
        .merged (a_column_bus[c])
      );

      pdcp_bus_merge #(
        .WIDTH (B_WIDTH)
      ) u_pair_b (
        .first  (b_slice_bus[c]),
        .second (b_slice_bus[c + NUM_COLUMNS]),
        .merged (b_column_bus[c])
      );
    end else begin : g_single
      assign a_column_bus[c] = a_slice_bus[c];
      assign b_column_bus[c] = b_slice_bus[c];
    end

    pdcp_bus_station #(
      .WIDTH (A_WIDTH)
    ) u_west_a (
      .clk_core (clk_core),
      .in_bus   (a_column_bus[c]),
      .out_bus  (a_station_bus[c])
    );

    pdcp_bus_station #(
      .WIDTH (B_WIDTH)
    ) u_west_b (
      .clk_core (clk_core),
      .in_bus   (b_column_bus[c]),
      .out_bus  (b_station_bus[c])
    );

    if (c == NUM_COLUMNS - 1) begin : g_east_end
      assign a_chain_bus[c] = a_station_bus[c];
      assign b_chain_bus[c] = b_station_bus[c];
    end else begin : g_chain
      pdcp_bus_merge #(
        .WIDTH (A_WIDTH)
      ) u_chain_a (
        .first  (a_station_bus[c]),
        .second (a_chain_bus[c + 1]),
        .merged (a_chain_bus[c])
      );

      pdcp_bus_merge #(
        .WIDTH (B_WIDTH)
      ) u_chain_b (
        .first  (b_station_bus[c]),
        .second (b_chain_bus[c + 1]),
        .merged (b_chain_bus[c])
      );
    end
  end

  assign {a_bus_valid, a_bus_data, a_bus_kind, a_bus_last, a_bus_end, a_bus_bytes, a_bus_token, a_bus_notice,
          a_bus_entry, a_bus_drop, a_bus_free, a_bus_free_entry, a_bus_free_cause, a_bus_chunks} = a_chain_bus[0];
  assign {b_bus_valid, b_bus_data, b_bus_kind, b_bus_last, b_bus_end, b_bus_bytes, b_bus_token, b_bus_notice,
          b_bus_entry, b_bus_drop} = b_chain_bus[0];

  // Leave the top's own chains to the scan insertion
  assign scan_out[SCAN_CHAINS-1:4*NUM_SLICES] = '0;

endmodule
