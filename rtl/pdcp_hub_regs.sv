// Hub registers and counters

module pdcp_hub_regs #(
  parameter int NUM_SLICES = 8
) (
  input  logic              clk_core,
  input  logic              rst,

  // Access from the AXI4-Lite side
  input  logic              access_req,
  input  logic              access_write,
  input  logic [9:0]        access_addr,
  input  logic [23:0]       access_wdata,
  input  logic [2:0]        access_wstrb,
  output logic              access_ack,
  output logic [31:0]       access_rdata,

  // Counted events
  input  logic              sdu_issued,
  input  logic              free_taken,
  input  logic [1:0]        free_cause,
  input  logic              hub_drop_a,
  input  logic              slice_drop_a,
  input  logic              hub_drop_b,
  input  logic              slice_drop_b,
  input  logic              error_beat_a,
  input  logic              error_beat_b,
  input  logic              notice_a,
  input  logic              notice_b,

  // Bearers and ticks
  output logic [31:0][11:0] bearer_cfg,
  output logic [9:0]        tick_now,
  output logic              spine_tick_advance,
  output logic [9:0]        spine_tick_now
);

  localparam logic [7:0]  REVISION = 8'd1;
  localparam logic [31:0] ID_VALUE = 32'h5044_0000 | {16'd0, REVISION, 8'd0} | 32'(NUM_SLICES);

  logic [23:0] tick_period;
  logic [23:0] tick_countdown;
  logic [23:0] period_used;
  logic        tick_step;
  logic [9:0]  tick_next;

  logic [31:0] sdus_in;
  logic [31:0] freed_delivered;
  logic [31:0] freed_dropped;
  logic [31:0] freed_expired;
  logic [31:0] dropped_reports_a;
  logic [31:0] dropped_reports_b;
  logic [31:0] error_beats_a;
  logic [31:0] error_beats_b;
  logic [31:0] notices_a;
  logic [31:0] notices_b;

  logic        access_start;
  logic        write_start;
  logic [23:0] byte_mask;
  logic [31:0] read_value;
  logic [31:0] bearer_word;
  logic [11:0] bearer_merged;
  logic [23:0] period_merged;

  // Serve an access once per request level
  assign access_start = access_req && !access_ack;
  assign write_start = access_start && access_write;

  // Expand the byte strobes
  assign byte_mask = {{8{access_wstrb[2]}}, {8{access_wstrb[1]}}, {8{access_wstrb[0]}}};

  // Merge a write into the old word
  assign bearer_word = {14'd0, bearer_cfg[access_addr[4:0]][11:10], 6'd0, bearer_cfg[access_addr[4:0]][9:0]};
  assign bearer_merged[11:10] = access_wstrb[2] ? access_wdata[17:16] : bearer_word[17:16];
  assign bearer_merged[9:8] = access_wstrb[1] ? access_wdata[9:8] : bearer_word[9:8];
  assign bearer_merged[7:0] = access_wstrb[0] ? access_wdata[7:0] : bearer_word[7:0];
  assign period_merged = (tick_period & ~byte_mask) | (access_wdata & byte_mask);

  // Write the configuration
  always_ff @(posedge clk_core) begin
    if (rst) begin
      tick_period <= 24'h0003FF;
    end else if (write_start && access_addr == 10'h001) begin
      tick_period <= period_merged;
    end
  end

  for (genvar b = 0; b < 32; b++) begin : g_bearer
    always_ff @(posedge clk_core) begin
      if (rst) begin
        bearer_cfg[b] <= 12'h400;
      end else if (write_start && access_addr == 10'(64 + b)) begin
        bearer_cfg[b] <= bearer_merged;
      end
    end
  end

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      10'h000: read_value = ID_VALUE;
      10'h001: read_value = {8'd0, tick_period};
      10'h002: read_value = {22'd0, tick_now};
      10'h004: read_value = sdus_in;
      10'h005: read_value = freed_delivered;
      10'h006: read_value = freed_dropped;
      10'h007: read_value = freed_expired;
      10'h008: read_value = dropped_reports_a;
      10'h009: read_value = dropped_reports_b;
      10'h00A: read_value = error_beats_a;
      10'h00B: read_value = error_beats_b;
      10'h00C: read_value = notices_a;
      10'h00D: read_value = notices_b;
      default: begin
        if (access_addr[9:5] == 5'b00010) begin
          read_value = bearer_word;
        end
      end
    endcase
  end

  // Answer while the request is held
  always_ff @(posedge clk_core) begin
    if (rst) begin
      access_ack <= 1'b0;
      access_rdata <= 32'd0;
    end else if (access_start) begin
      access_ack <= 1'b1;
      access_rdata <= read_value;
    end else if (!access_req) begin
      access_ack <= 1'b0;
    end
  end

  // Advance the tick counter
  assign period_used = (tick_period < 24'd7) ? 24'd7 : tick_period;
  assign tick_step = (tick_countdown == 24'd0);
  assign tick_next = tick_step ? tick_now + 10'd1 : tick_now;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      tick_countdown <= 24'h0003FF;
      tick_now <= 10'd0;
      spine_tick_now <= 10'd0;
      spine_tick_advance <= 1'b0;
    end else begin
      tick_countdown <= tick_step ? period_used : tick_countdown - 24'd1;
      tick_now <= tick_next;
      spine_tick_now <= tick_next;
      spine_tick_advance <= tick_step;
    end
  end

  // Count the events
  always_ff @(posedge clk_core) begin
    if (rst) begin
      sdus_in <= 32'd0;
      freed_delivered <= 32'd0;
      freed_dropped <= 32'd0;
      freed_expired <= 32'd0;
      dropped_reports_a <= 32'd0;
      dropped_reports_b <= 32'd0;
      error_beats_a <= 32'd0;
      error_beats_b <= 32'd0;
      notices_a <= 32'd0;
      notices_b <= 32'd0;
    end else begin
      sdus_in <= sdus_in + 32'(sdu_issued);
      freed_delivered <= freed_delivered + 32'(free_taken && free_cause == 2'd0);
      freed_dropped <= freed_dropped + 32'(free_taken && free_cause == 2'd1);
      freed_expired <= freed_expired + 32'(free_taken && free_cause == 2'd2);
      dropped_reports_a <= dropped_reports_a + 32'(hub_drop_a) + 32'(slice_drop_a);
      dropped_reports_b <= dropped_reports_b + 32'(hub_drop_b) + 32'(slice_drop_b);
      error_beats_a <= error_beats_a + 32'(error_beat_a);
      error_beats_b <= error_beats_b + 32'(error_beat_b);
      notices_a <= notices_a + 32'(notice_a);
      notices_b <= notices_b + 32'(notice_b);
    end
  end

endmodule
