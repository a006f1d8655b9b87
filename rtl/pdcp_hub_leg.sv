// Hub read leg

module pdcp_hub_leg #(
  parameter int NUM_SLICES = 8,
  parameter int LINK_PHASE = 1,
  parameter int STATIONS = 1
) (
  input  logic                         clk_core,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [1:0]                   frame_now,

  // Read requests
  input  logic                         req_valid,
  output logic                         req_ready,
  input  logic [31:0]                  req,

  // Data stream
  output logic                         out_valid,
  output logic [127:0]                 out_data,
  output logic [1:0]                   out_kind,
  output logic                         out_last,
  output logic                         out_end,
  output logic [3:0]                   out_bytes,
  output logic [9:0]                   out_token,
  input  logic                         credit,

  // Acknowledgments and notices
  input  logic                         ack_valid,
  output logic                         ack_ready,
  input  logic [15:3]                  ack,
  output logic                         notice_valid,
  output logic [10:0]                  notice_handle,

  // Command channel to the slices
  output logic                         cmd_valid,
  output logic [2:0]                   cmd_slice,
  output logic [7:0]                   cmd_entry,
  output logic                         cmd_head,
  output logic                         cmd_first,
  output logic [7:0]                   cmd_chunk,
  output logic [1:0]                   cmd_beat,
  output logic [2:0]                   cmd_count,
  output logic                         cmd_final,
  output logic                         rep_ack_valid,
  output logic [2:0]                   rep_ack_slice,
  output logic [7:0]                   rep_ack_entry,
  output logic                         rep_ack_delivered,
  output logic [2:0]                   poll_slice,

  // Westbound bus from the slices
  input  logic                         bus_valid,
  input  logic [127:0]                 bus_data,
  input  logic [1:0]                   bus_kind,
  input  logic                         bus_last,
  input  logic                         bus_end,
  input  logic [3:0]                   bus_bytes,
  input  logic [9:0]                   bus_token,
  input  logic                         bus_notice,
  input  logic [7:0]                   bus_notice_entry,
  input  logic                         bus_drop,

  // Counted events
  output logic                         hub_drop,
  output logic                         slice_drop,
  output logic                         error_beat
);

  localparam logic [1:0] HEAD_PHASE = 2'(LINK_PHASE + 2);
  localparam logic [1:0] DATA_PHASE = 2'(LINK_PHASE);

  // A command decided now reaches the slice's input flop after the command
  // flop and each station, and a poll's answer comes back through the
  // stations both ways and the slice's two flops.
  localparam logic [1:0] ARRIVAL = 2'(2 + STATIONS);
  localparam int POLL_DELAY = 2 + 2 * STATIONS;

  localparam logic [1:0] NEW = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;

  localparam logic [1:0] KIND_ERROR = 2'd2;
  localparam logic [9:0] CREDIT_MAX = 10'd1023;

  // Port flops
  logic          req_valid_port;
  logic [31:0]   req_port;
  logic          req_ready_port;
  logic          credit_port;
  logic          ack_valid_port;
  logic [15:3]   ack_port;
  logic          ack_ready_port;
  logic          req_taken;
  logic          ack_taken;

  // Request queue
  logic [1:0]    queue_count;
  logic [31:0]   queue_0;
  logic [31:0]   queue_1;
  logic          queue_0_load;
  logic          queue_1_load;
  logic [31:0]   queue_0_next;
  logic          queue_0_clk;
  logic          queue_1_clk;
  logic [1:0]    held_after;
  logic          req_offered;

  // Head request fields
  logic          head_valid;
  logic [31:0]   head;
  logic [2:0]    head_slice;
  logic [7:0]    head_entry;
  logic          head_bit;
  logic [7:0]    head_chunk;
  logic [1:0]    head_beat;
  logic [9:0]    head_beats;
  logic          head_absent;
  logic          head_error;
  logic [2:0]    room;
  logic [2:0]    first_count;
  logic [2:0]    head_data_count;
  logic [2:0]    new_need;
  logic          new_slot;

  // Burst state
  logic [1:0]    state;
  logic [2:0]    burst_slice;
  logic [7:0]    burst_entry;
  logic [9:0]    remaining;
  logic          prereserved;
  logic [2:0]    run_count;
  logic          run_final;
  logic          run_slot;
  logic          issue_new;
  logic          issue_run;
  logic          issue_error;
  logic          error_pending;
  logic          burst_done;

  // Slots of each slice for a command decided now
  logic [NUM_SLICES-1:0] data_slot;
  logic [NUM_SLICES-1:0] head_slot;

  // Credits
  logic [9:0]    credits_held;
  logic [9:0]    credits_free;
  logic [9:0]    credits_held_next;
  logic [9:0]    credits_free_plus;
  logic [2:0]    reserve;
  logic          credit_add;
  logic          beat_spent;
  logic [5:0]    free_at_least;

  // Polled slice of each answer in flight
  logic [POLL_DELAY-1:0][2:0] poll_slice_delay;

  // Acknowledgment decode
  logic [2:0]    ack_slice_field;
  logic [1:0]    ack_status;
  logic          ack_good;

  // Capture the ports
  always_ff @(posedge clk_core) begin
    req_valid_port <= req_valid;
    req_port <= req;
    req_ready_port <= req_ready;
    credit_port <= credit;
    ack_valid_port <= ack_valid;
    ack_port <= ack;
    ack_ready_port <= ack_ready;
  end

  assign req_taken = req_valid_port && req_ready_port;
  assign ack_taken = ack_valid_port && ack_ready_port;

  // Find each slice's slots at the cycle when a command decided now arrives
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      data_slot[s] = (2'(frame_now + ARRIVAL + 2'(s)) == DATA_PHASE);
      head_slot[s] = (2'(frame_now + ARRIVAL + 2'(s)) == HEAD_PHASE);
    end
  end

  // Take the head from the port when the queue is empty, to save a cycle of latency
  assign head_valid = (queue_count != 2'd0) || req_taken;
  assign head = (queue_count != 2'd0) ? queue_0 : req_port;
  assign head_slice = head[31:29];
  assign head_entry = head[28:21];
  assign head_bit = head[20];
  assign head_chunk = head[19:12];
  assign head_beat = head[11:10];
  assign head_beats = head[9:0];

  // Check the head request
  assign head_absent = (32'(head_slice) >= NUM_SLICES);
  assign head_error = head_absent || (!head_bit && head_beats == 10'd0);

  // Size the first chunk command
  assign room = 3'd4 - 3'(head_beat);
  assign first_count = (head_beats < 10'(room)) ? head_beats[2:0] : room;
  assign head_data_count = (head_beats < 10'd4) ? head_beats[2:0] : 3'd4;

  always_comb begin
    if (head_error) begin
      new_need = 3'd1;
    end else if (head_bit) begin
      new_need = 3'd1 + head_data_count;
    end else begin
      new_need = first_count;
    end
  end

  always_comb begin
    new_slot = 1'b0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (head_slice == 3'(s)) begin
        new_slot = head_bit ? head_slot[s] : data_slot[s];
      end
    end
  end

  // Compare the free credits with each possible need
  always_comb begin
    for (int k = 0; k <= 5; k++) begin
      free_at_least[k] = (credits_free >= 10'(k));
    end
  end

  // Size the next chunk command of a running burst
  assign run_count = (remaining < 10'd4) ? remaining[2:0] : 3'd4;
  assign run_final = (remaining <= 10'd4);

  always_comb begin
    run_slot = 1'b0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (burst_slice == 3'(s)) begin
        run_slot = data_slot[s];
      end
    end
  end

  // Decide this cycle's command
  assign burst_done = out_valid && out_last;
  assign issue_new = (state == NEW) && head_valid && !head_error && new_slot && free_at_least[new_need];
  assign issue_error = (state == NEW) && head_valid && head_error && free_at_least[1];
  assign issue_run = (state == RUN) && !burst_done && run_slot && (prereserved || free_at_least[run_count]);

  always_comb begin
    reserve = 3'd0;
    if (issue_new || issue_error) begin
      reserve = new_need;
    end else if (issue_run && !prereserved) begin
      reserve = run_count;
    end
  end

  // Send the command
  always_ff @(posedge clk_core) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= issue_new || issue_run;
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue_new) begin
      cmd_slice <= head_slice;
      cmd_entry <= head_entry;
      cmd_head <= head_bit;
      cmd_first <= !head_bit;
      cmd_chunk <= head_chunk;
      cmd_beat <= head_bit ? 2'd0 : head_beat;
      cmd_count <= head_bit ? 3'd1 : first_count;
      cmd_final <= head_bit ? (head_beats == 10'd0) : (head_beats == 10'(first_count));
    end else if (issue_run) begin
      cmd_slice <= burst_slice;
      cmd_entry <= burst_entry;
      cmd_head <= 1'b0;
      cmd_first <= 1'b0;
      cmd_chunk <= 8'd0;
      cmd_beat <= 2'd0;
      cmd_count <= run_count;
      cmd_final <= run_final;
    end
  end

  // Track the burst
  always_ff @(posedge clk_core) begin
    if (rst) begin
      state <= NEW;
      prereserved <= 1'b0;
      error_pending <= 1'b0;
    end else begin
      error_pending <= issue_error;
      if (burst_done) begin
        state <= NEW;
        prereserved <= 1'b0;
      end else if (issue_error) begin
        state <= DRAIN;
      end else if (issue_new) begin
        if (head_bit) begin
          state <= (head_beats == 10'd0) ? DRAIN : RUN;
          prereserved <= 1'b1;
        end else begin
          state <= (head_beats == 10'(first_count)) ? DRAIN : RUN;
          prereserved <= 1'b0;
        end
      end else if (issue_run) begin
        state <= run_final ? DRAIN : RUN;
        prereserved <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue_new) begin
      burst_slice <= head_slice;
      burst_entry <= head_entry;
      remaining <= head_bit ? head_beats : head_beats - 10'(first_count);
    end else if (issue_run) begin
      remaining <= remaining - 10'(run_count);
    end
  end

  // Queue the requests, the head staying in place until its burst ends
  always_comb begin
    case (queue_count)
      2'd0: queue_0_load = req_taken;
      2'd1: queue_0_load = req_taken && burst_done;
      default: queue_0_load = burst_done;
    endcase
  end

  assign queue_0_next = (queue_count == 2'd2) ? queue_1 : req_port;
  assign queue_1_load = req_taken && ((queue_count == 2'd1 && !burst_done) || (queue_count == 2'd2 && burst_done));

  pdcp_clock_gate u_queue_0_gate (
    .clk       (clk_core),
    .enable    (queue_0_load),
    .scan_en   (scan_en),
    .gated_clk (queue_0_clk)
  );

  pdcp_clock_gate u_queue_1_gate (
    .clk       (clk_core),
    .enable    (queue_1_load),
    .scan_en   (scan_en),
    .gated_clk (queue_1_clk)
  );

  always_ff @(posedge queue_0_clk) begin
    queue_0 <= queue_0_next;
  end

  always_ff @(posedge queue_1_clk) begin
    queue_1 <= req_port;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(req_taken) - 2'(burst_done);
    end
  end

  // Open the request port while a place will be free next cycle
  assign held_after = queue_count + 2'(req_taken) - 2'(burst_done);
  assign req_offered = req_valid && req_ready;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= (held_after == 2'd0) || (held_after == 2'd1 && !req_offered);
    end
  end

  // Count the credits, holding back those reserved for commands in flight
  assign beat_spent = out_valid;
  assign credit_add = credit_port && (credits_held != CREDIT_MAX || beat_spent);
  assign credits_held_next = credits_held + 10'(credit_add) - 10'(beat_spent);
  assign credits_free_plus = credits_free + 10'(credit_add);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      credits_held <= 10'd0;
      credits_free <= 10'd0;
    end else begin
      credits_held <= credits_held_next;
      credits_free <= burst_done ? credits_held_next : credits_free_plus - 10'(reserve);
    end
  end

  // Drive the data stream from its port flops, adding the hub's own error beat
  always_ff @(posedge clk_core) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      notice_valid <= 1'b0;
      slice_drop <= 1'b0;
    end else begin
      out_valid <= bus_valid || error_pending;
      out_last <= bus_last || error_pending;
      notice_valid <= bus_notice;
      slice_drop <= bus_drop;
    end
  end

  always_ff @(posedge clk_core) begin
    out_data <= bus_data;
    out_kind <= error_pending ? KIND_ERROR : bus_kind;
    out_end <= bus_end || error_pending;
    out_bytes <= bus_bytes;
    out_token <= bus_token;
    notice_handle <= {poll_slice_delay[POLL_DELAY-1], bus_notice_entry};
  end

  assign error_beat = out_valid && out_kind == KIND_ERROR;

  // Poll the slices in turn
  always_ff @(posedge clk_core) begin
    if (rst) begin
      poll_slice <= 3'd0;
    end else if (32'(poll_slice) == NUM_SLICES - 1) begin
      poll_slice <= 3'd0;
    end else begin
      poll_slice <= poll_slice + 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    poll_slice_delay <= {poll_slice_delay[POLL_DELAY-2:0], poll_slice};
  end

  // Decode the acknowledgments, dropping bad status and absent slices here
  assign ack_slice_field = ack_port[15:13];
  assign ack_status = ack_port[4:3];
  assign ack_good = (ack_status == 2'd1 || ack_status == 2'd2) && (32'(ack_slice_field) < NUM_SLICES);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      ack_ready <= 1'b0;
      rep_ack_valid <= 1'b0;
      hub_drop <= 1'b0;
    end else begin
      ack_ready <= 1'b1;
      rep_ack_valid <= ack_taken && ack_good;
      hub_drop <= ack_taken && !ack_good;
    end
  end

  always_ff @(posedge clk_core) begin
    rep_ack_slice <= ack_slice_field;
    rep_ack_entry <= ack_port[12:5];
    rep_ack_delivered <= (ack_status == 2'd1);
  end

endmodule
