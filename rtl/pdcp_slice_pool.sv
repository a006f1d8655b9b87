// Chunk pool

module pdcp_slice_pool (
  input  logic       clk_core,
  input  logic       rst,

  input  logic       take,
  output logic       next_valid,
  output logic [7:0] next_chunk,

  input  logic       free_valid,
  input  logic [7:0] free_chunk,

  input  logic       link_valid,
  input  logic [7:0] link_chunk,
  output logic [255:0] linked,

  input  logic       report,
  output logic [1:0] report_chunks
);

  logic [255:0] free_map;
  logic [255:0] take_hit;
  logic [255:0] free_hit;
  logic [255:0] link_hit;
  logic [8:0]   unreported;

  // Decode the updates
  always_comb begin
    for (int c = 0; c < 256; c++) begin
      take_hit[c] = take & (next_chunk == 8'(c));
      free_hit[c] = free_valid & (free_chunk == 8'(c));
      link_hit[c] = link_valid & (link_chunk == 8'(c));
    end
  end

  // Keep the free map and the linked map
  always_ff @(posedge clk_core) begin
    if (rst) begin
      free_map <= '1;
      linked <= '0;
    end else begin
      free_map <= (free_map & ~take_hit) | free_hit;
      linked <= (linked | link_hit) & ~free_hit;
    end
  end

  // Keep the next chunk ready
  pdcp_slice_picker picker (
    .clk_core   (clk_core),
    .rst        (rst),
    .candidates (free_map),
    .drop_valid (1'b0),
    .drop_index (8'd0),
    .take       (take),
    .pick_valid (next_valid),
    .pick_index (next_chunk)
  );

  // Count freed chunks for the hub
  always_comb begin
    if (~report) begin
      report_chunks = 2'd0;
    end else if (unreported > 9'd3) begin
      report_chunks = 2'd3;
    end else begin
      report_chunks = unreported[1:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      unreported <= '0;
    end else begin
      unreported <= unreported + {8'd0, free_valid} - {7'd0, report_chunks};
    end
  end

endmodule
