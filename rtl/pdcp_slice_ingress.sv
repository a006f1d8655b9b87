// Ingress writes

module pdcp_slice_ingress (
  input  logic          clk_core,
  input  logic          rst,
  input  logic [1:0]    phase,
  input  logic [9:0]    tick_now,

  // Beat for this slice
  input  logic          beat_valid,
  input  logic [7:0]    beat_entry,
  input  logic          beat_first,
  input  logic          beat_last,
  input  logic [3:0]    beat_bytes,
  input  logic [127:0]  beat_data,
  input  logic [47:0]   beat_desc,
  input  logic [9:0]    beat_expiry,
  input  logic          beat_timed,
  input  logic [1:0]    beat_legs,

  // Entry events
  output logic          alloc_valid,
  output logic [7:0]    alloc_entry,
  output logic [1:0]    alloc_legs,
  output logic [9:0]    alloc_expiry,
  output logic          alloc_timed,
  output logic          live_valid,
  output logic [7:0]    live_entry,
  output logic          live_expire,

  // Chunk pool
  input  logic          next_valid,
  input  logic [7:0]    next_chunk,
  output logic          chunk_take,
  output logic          link_valid,
  output logic [7:0]    link_chunk,

  // Memory writes
  output logic [3:0]    bank_we,
  output logic [7:0]    bank_addr,
  output logic [127:0]  bank_wd,
  output logic          desc_we,
  output logic [7:0]    desc_addr,
  output logic [63:0]   desc_wd,
  output logic [31:0]   link_wd
);

  logic         chunk_start;
  logic [7:0]   fill_entry;
  logic [7:0]   fill_chunk;
  logic [7:0]   owner;
  logic [9:0]   fill_expiry;
  logic         fill_timed;

  logic         tail_valid;
  logic [7:0]   tail_chunk;
  logic [7:0]   tail_entry;
  logic [1:0]   tail_beat;
  logic [3:0]   tail_bytes;
  logic [9:0]   tail_expiry;
  logic         tail_timed;
  logic         tail_write;

  logic         desc_valid;
  logic [7:0]   desc_entry;
  logic [7:0]   desc_head;
  logic [47:0]  desc_word;

  // Start a chunk at bank 0
  assign chunk_start = beat_valid & (phase == 2'd0);
  assign chunk_take = chunk_start & next_valid;
  assign owner = beat_first ? beat_entry : fill_entry;

  always_ff @(posedge clk_core) begin
    if (chunk_start) begin
      fill_chunk <= next_chunk;
    end
    if (chunk_start & beat_first) begin
      fill_entry <= beat_entry;
      fill_expiry <= beat_expiry;
      fill_timed <= beat_timed;
    end
  end

  // Write the beat into its bank
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_we[k] = beat_valid & (phase == 2'(k));
    end
  end

  assign bank_addr = chunk_start ? next_chunk : fill_chunk;
  assign bank_wd = beat_data;

  // Allocate the entry with the first beat
  assign alloc_valid = chunk_start & beat_first;
  assign alloc_entry = beat_entry;
  assign alloc_legs = beat_legs;
  assign alloc_expiry = beat_expiry;
  assign alloc_timed = beat_timed;

  // Hold the last chunk's link until the next phase 0
  assign tail_write = tail_valid & (phase == 2'd0);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      tail_valid <= 1'b0;
    end else begin
      tail_valid <= (tail_valid & ~tail_write) | (beat_valid & beat_last);
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_valid & beat_last) begin
      tail_chunk <= chunk_start ? next_chunk : fill_chunk;
      tail_entry <= owner;
      tail_beat <= phase;
      tail_bytes <= beat_bytes;
      tail_expiry <= beat_first ? beat_expiry : fill_expiry;
      tail_timed <= beat_first ? beat_timed : fill_timed;
    end
  end

  // Link the previous chunk when the next one starts, or close the SDU
  assign link_valid = tail_write | (chunk_start & ~beat_first);
  assign link_chunk = tail_write ? tail_chunk : fill_chunk;

  always_comb begin
    link_wd = '0;
    if (tail_write) begin
      link_wd[15:8] = tail_entry;
      link_wd[16] = 1'b1;
      link_wd[18:17] = tail_beat;
      link_wd[22:19] = tail_bytes;
    end else begin
      link_wd[7:0] = next_chunk;
      link_wd[15:8] = fill_entry;
    end
  end

  // The entry goes live once its last link is written. If its timer has
  // run out by then, the expiry takes effect in that cycle: the tick counter
  // is at the SDU's expiry, or the expiry is already queued.
  assign live_valid = tail_write;
  assign live_entry = tail_entry;
  assign live_expire = tail_write & tail_timed & (tail_expiry == tick_now);

  // Write the descriptor at phase 2 of the first frame
  always_ff @(posedge clk_core) begin
    if (rst) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= alloc_valid | (desc_valid & (phase != 2'd2));
    end
  end

  always_ff @(posedge clk_core) begin
    if (alloc_valid) begin
      desc_entry <= beat_entry;
      desc_head <= next_chunk;
      desc_word <= beat_desc;
    end
  end

  assign desc_we = desc_valid & (phase == 2'd2);
  assign desc_addr = desc_entry;
  assign desc_wd = {8'd0, desc_head, desc_word};

endmodule
