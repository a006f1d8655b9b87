// Freed-handle queue and free port

module pdcp_hub_free #(
  parameter int NUM_SLICES = 8,
  parameter int DEPTH = 8
) (
  input  logic                       clk_core,
  input  logic                       rst,

  // Leg A poll answers
  input  logic [2:0]                 poll_slice,
  input  logic [NUM_SLICES-1:0]      rep_free,
  input  logic [NUM_SLICES-1:0][7:0] rep_free_entry,
  input  logic [NUM_SLICES-1:0][1:0] rep_free_cause,
  output logic                       poll_free,

  // Free port
  output logic                       pdcp_free_valid,
  input  logic                       pdcp_free_ready,
  output logic [10:0]                pdcp_free_handle,
  output logic [1:0]                 pdcp_free_cause,

  // Handle taken on the free port
  output logic                       taken,
  output logic [10:0]                taken_handle,
  output logic [1:0]                 taken_cause
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Polls whose answers can still arrive: the poll flop, the slice's two flops,
  // the capture flop and the push.
  localparam int IN_FLIGHT = 5;

  logic [2:0]                 poll_slice_1;
  logic [2:0]                 poll_slice_2;
  logic                       answer_valid;
  logic [7:0]                 answer_entry;
  logic [1:0]                 answer_cause;
  logic                       captured_valid;
  logic [10:0]                captured_handle;
  logic [1:0]                 captured_cause;

  logic [DEPTH-1:0][12:0]     queue;
  logic [PTR_BITS-1:0]        write_ptr;
  logic [PTR_BITS-1:0]        read_ptr;
  logic [COUNT_BITS-1:0]      count;
  logic                       load_port;
  logic [COUNT_BITS-1:0]      count_kept;
  logic [COUNT_BITS-1:0]      count_popped;
  logic [PTR_BITS-1:0]        read_ptr_popped;
  logic                       pop;
  logic                       push;

  logic                       ready_port;
  logic                       shown_valid;
  logic [10:0]                shown_handle;
  logic [1:0]                 shown_cause;

  // Merge the answers of the polled slice
  always_comb begin
    answer_valid = 1'b0;
    answer_entry = 8'd0;
    answer_cause = 2'd0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      answer_valid = answer_valid | rep_free[s];
      answer_entry = answer_entry | rep_free_entry[s];
      answer_cause = answer_cause | rep_free_cause[s];
    end
  end

  // Capture them with the polled slice's number
  always_ff @(posedge clk_core) begin
    poll_slice_1 <= poll_slice;
    poll_slice_2 <= poll_slice_1;
    captured_handle <= {poll_slice_2, answer_entry};
    captured_cause <= answer_cause;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= answer_valid;
    end
  end

  // Ask for a freed entry only when every answer in flight still fits
  always_ff @(posedge clk_core) begin
    if (rst) begin
      poll_free <= 1'b0;
    end else begin
      poll_free <= (count <= COUNT_BITS'(DEPTH - IN_FLIGHT));
    end
  end

  // Queue the freed handles
  assign push = captured_valid;
  assign load_port = !pdcp_free_valid || pdcp_free_ready;
  assign pop = load_port && (count != '0);

  always_ff @(posedge clk_core) begin
    if (push) begin
      queue[write_ptr] <= {captured_handle, captured_cause};
    end
  end

  // Prepare both outcomes, so the port's ready input only selects between them
  assign count_kept = count + COUNT_BITS'(push);
  assign count_popped = count_kept - COUNT_BITS'(1);
  assign read_ptr_popped = read_ptr + PTR_BITS'(1);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_BITS'(push);
      read_ptr <= pop ? read_ptr_popped : read_ptr;
      count <= pop ? count_popped : count_kept;
    end
  end

  // Drive the free port from its own flops
  always_ff @(posedge clk_core) begin
    if (rst) begin
      pdcp_free_valid <= 1'b0;
      pdcp_free_handle <= 11'd0;
      pdcp_free_cause <= 2'd0;
    end else if (load_port) begin
      pdcp_free_valid <= (count != '0);
      pdcp_free_handle <= queue[read_ptr][12:2];
      pdcp_free_cause <= queue[read_ptr][1:0];
    end
  end

  // Report the handle taken in the previous cycle
  always_ff @(posedge clk_core) begin
    ready_port <= pdcp_free_ready;
    shown_valid <= pdcp_free_valid;
    shown_handle <= pdcp_free_handle;
    shown_cause <= pdcp_free_cause;
  end

  assign taken = shown_valid && ready_port && !rst;
  assign taken_handle = shown_handle;
  assign taken_cause = shown_cause;

endmodule
