// Freed-handle queue and free port

module pdcp_hub_free #(
  parameter int DEPTH = 8,
  parameter int STATIONS = 1
) (
  input  logic                       clk_core,
  input  logic                       rst,

  // Leg A poll answers
  input  logic [2:0]                 poll_slice,
  input  logic                       rep_free,
  input  logic [7:0]                 rep_free_entry,
  input  logic [1:0]                 rep_free_cause,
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

  // Polls whose answers can still arrive: the poll flop, the stations both
  // ways, the slice's two flops, the capture flop and the push.
  localparam int POLL_DELAY = 2 + 2 * STATIONS;
  localparam int IN_FLIGHT = 3 + POLL_DELAY;

  logic [POLL_DELAY-1:0][2:0] poll_slice_delay;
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

  // Capture them with the polled slice's number
  always_ff @(posedge clk_core) begin
    poll_slice_delay <= {poll_slice_delay[POLL_DELAY-2:0], poll_slice};
    captured_handle <= {poll_slice_delay[POLL_DELAY-1], rep_free_entry};
    captured_cause <= rep_free_cause;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= rep_free;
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
