// Release read and free walk

module pdcp_slice_freewalk (
  input  logic          clk_core,
  input  logic          rst,
  input  logic [1:0]    phase,

  input  logic [255:0]  releasing,
  input  logic [255:0]  walked,
  output logic          walked_valid,
  output logic [7:0]    walked_entry,

  output logic          free_valid,
  output logic [7:0]    free_chunk,

  output logic          desc_ce,
  output logic [7:0]    desc_addr,
  input  logic [7:0]    desc_head,
  output logic          link_ce,
  output logic [7:0]    link_addr,
  input  logic [7:0]    link_next,
  input  logic          link_last
);

  logic [255:0] walking;
  logic [255:0] candidates;
  logic         pick_valid;
  logic [7:0]   pick_index;
  logic         start;
  logic         busy;
  logic         head_wait;
  logic         have_chunk;
  logic         link_wait;
  logic [7:0]   walk_entry;
  logic [7:0]   walk_chunk;
  logic         last_chunk;

  // Pick the next releasing entry that is not walked yet
  always_comb begin
    for (int e = 0; e < 256; e++) begin
      walking[e] = busy & (walk_entry == 8'(e));
    end
  end

  assign candidates = releasing & ~walked & ~walking;

  pdcp_slice_picker picker (
    .clk_core   (clk_core),
    .rst        (rst),
    .candidates (candidates),
    .drop_valid (1'b0),
    .drop_index (8'd0),
    .take       (start),
    .pick_valid (pick_valid),
    .pick_index (pick_index)
  );

  // Read the head chunk at phase 1
  assign start = (phase == 2'd1) & ~busy & pick_valid;
  assign desc_ce = start;
  assign desc_addr = pick_index;

  // Read one link a frame at phase 3 and free the chunk when it returns
  assign link_ce = (phase == 2'd3) & have_chunk;
  assign link_addr = walk_chunk;
  assign last_chunk = link_last;

  assign free_valid = link_wait;
  assign free_chunk = walk_chunk;
  assign walked_valid = link_wait & last_chunk;
  assign walked_entry = walk_entry;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      busy <= 1'b0;
      head_wait <= 1'b0;
      have_chunk <= 1'b0;
      link_wait <= 1'b0;
    end else begin
      busy <= start | (busy & ~walked_valid);
      head_wait <= start;
      have_chunk <= head_wait | (have_chunk & ~walked_valid);
      link_wait <= link_ce;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      walk_entry <= pick_index;
    end
    if (head_wait) begin
      walk_chunk <= desc_head;
    end else if (link_wait) begin
      walk_chunk <= link_next;
    end
  end

endmodule
