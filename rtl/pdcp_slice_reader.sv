// Read engine of one leg

module pdcp_slice_reader #(
  parameter int LEG = 0
) (
  input  logic                clk_core,
  input  logic                rst,
  input  logic [1:0]          phase,
  input  logic [2:0]          slice_id,

  // Command for this slice
  input  logic                cmd_valid,
  input  logic [7:0]          cmd_entry,
  input  logic                cmd_head,
  input  logic                cmd_first,
  input  logic [7:0]          cmd_chunk,
  input  logic [1:0]          cmd_beat,
  input  logic [2:0]          cmd_count,
  input  logic                cmd_final,

  // Entry and chunk state
  input  logic [255:0]        readable,
  input  logic [255:0]        linked,

  // Memory reads
  output logic                desc_ce,
  output logic [7:0]          desc_addr,
  input  logic [55:0]         desc_rd,
  output logic                link_ce,
  output logic [7:0]          link_addr,
  input  logic [22:0]         link_rd,
  output logic [3:0]          bank_re,
  output logic [7:0]          bank_addr,
  input  logic [3:0][127:0]   bank_rd,

  // Beat for the output flops
  output logic                out_valid,
  output logic [127:0]        out_data,
  output logic [1:0]          out_kind,
  output logic                out_last,
  output logic                out_end,
  output logic [3:0]          out_bytes,
  output logic [9:0]          out_token
);

  localparam logic [1:0] SLOT = (LEG == 0) ? 2'd1 : 2'd2;
  localparam logic [1:0] HEAD_SLOT = SLOT - 2'd2;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;

  logic [1:0]   offset;
  logic         head_go;
  logic         data_go;
  logic [7:0]   cur;
  logic [2:0]   span_end;
  logic [3:0]   mask;

  // Header stages
  logic         head_read;
  logic [7:0]   head_entry;
  logic         head_ok;
  logic         head_final;
  logic         header_valid;
  logic [7:0]   header_entry;
  logic         header_ok;
  logic         header_final;
  logic [55:0]  header_word;

  // Command held for its chunk
  logic         chunk_valid;
  logic [7:0]   chunk_cur;
  logic [3:0]   chunk_mask;
  logic [7:0]   chunk_entry;
  logic         chunk_first;
  logic         chunk_final;
  logic [1:0]   chunk_beat;
  logic [1:0]   chunk_last_beat;
  logic         chunk_linked;
  logic         chunk_readable;
  logic         link_wait;
  logic [22:0]  link_word;
  logic [7:0]   follow;

  // Beat read in the previous cycle
  logic         beat_valid;
  logic [1:0]   beat_index;
  logic         ended;

  // Link fields as seen by the beat
  logic [22:0]  link;
  logic [7:0]   link_next;
  logic [7:0]   link_owner;
  logic         link_last;
  logic [1:0]   link_last_beat;
  logic [3:0]   link_bytes;

  logic         start_beat;
  logic         start_ok;
  logic         owner_ok;
  logic         error;
  logic         sdu_end;
  logic         count_end;
  logic         send;
  logic         beat_last;
  logic [9:0]   next_token;

  assign offset = phase - SLOT;

  // Read the descriptor two cycles before bank 0
  assign head_go = cmd_valid & cmd_head & (phase == HEAD_SLOT);
  assign desc_ce = head_go;
  assign desc_addr = cmd_entry;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      head_read <= 1'b0;
      header_valid <= 1'b0;
    end else begin
      head_read <= head_go;
      header_valid <= head_read;
    end
  end

  always_ff @(posedge clk_core) begin
    if (head_go) begin
      head_entry <= cmd_entry;
      head_ok <= readable[cmd_entry];
      head_final <= cmd_final;
    end
    if (head_read) begin
      header_entry <= head_entry;
      header_ok <= head_ok;
      header_final <= head_final;
      header_word <= desc_rd;
    end
  end

  // Read the link and the first bank at the link slot
  assign data_go = cmd_valid & ~cmd_head & (phase == SLOT);
  assign cur = cmd_first ? cmd_chunk : follow;
  assign span_end = {1'b0, cmd_beat} + cmd_count - 3'd1;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      mask[k] = (cmd_count != 3'd0) & (2'(k) >= cmd_beat) & (3'(k) <= span_end);
    end
  end

  assign link_ce = data_go;
  assign link_addr = cur;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      chunk_valid <= 1'b0;
      link_wait <= 1'b0;
    end else begin
      if (phase == SLOT) begin
        chunk_valid <= data_go;
      end
      link_wait <= data_go;
    end
  end

  always_ff @(posedge clk_core) begin
    if (data_go) begin
      chunk_cur <= cur;
      chunk_mask <= mask;
      chunk_entry <= cmd_entry;
      chunk_first <= cmd_first;
      chunk_final <= cmd_final;
      chunk_beat <= cmd_beat;
      chunk_last_beat <= span_end[1:0];
      chunk_linked <= linked[cur];
      chunk_readable <= readable[cmd_entry];
    end
    if (link_wait) begin
      link_word <= link_rd;
    end
  end

  // Follow the head chunk, then each link
  always_ff @(posedge clk_core) begin
    if (head_read) begin
      follow <= desc_rd[55:48];
    end else if (link_wait) begin
      follow <= link_rd[7:0];
    end
  end

  // Read bank k at the slot plus k
  always_comb begin
    bank_re = '0;
    bank_addr = chunk_cur;
    if (offset == 2'd0) begin
      bank_re[0] = data_go & mask[0];
      bank_addr = cur;
    end else begin
      bank_re[offset] = chunk_valid & chunk_mask[offset];
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= |bank_re;
    end
  end

  always_ff @(posedge clk_core) begin
    beat_index <= offset;
  end

  // Take the link straight from the memory for beat 0
  assign link = (beat_index == 2'd0) ? link_rd : link_word;
  assign link_next = link[7:0];
  assign link_owner = link[15:8];
  assign link_last = link[16];
  assign link_last_beat = link[18:17];
  assign link_bytes = link[22:19];

  // Check the chunk and find the end of the burst
  assign start_beat = chunk_first & (beat_index == chunk_beat);
  assign start_ok = ~chunk_first | (chunk_readable & ~(link_last & (chunk_beat > link_last_beat)));
  assign owner_ok = chunk_linked & (link_owner == chunk_entry);
  assign error = ~(owner_ok & start_ok);
  assign sdu_end = link_last & (beat_index == link_last_beat);
  assign count_end = chunk_final & (beat_index == chunk_last_beat);
  assign send = beat_valid & (start_beat | ~ended);
  assign beat_last = error | sdu_end | count_end;
  assign next_token = (beat_index == 2'd3) ? {link_next, 2'd0} : {chunk_cur, beat_index + 2'd1};

  // Stop after the burst's last beat until a new burst starts
  always_ff @(posedge clk_core) begin
    if (rst) begin
      ended <= 1'b1;
    end else if (header_valid) begin
      ended <= ~header_ok | header_final;
    end else if (beat_valid) begin
      ended <= ~send | beat_last;
    end
  end

  // Form the beat
  always_comb begin
    out_valid = 1'b0;
    out_data = '0;
    out_kind = KIND_DATA;
    out_last = 1'b0;
    out_end = 1'b0;
    out_bytes = '0;
    out_token = '0;
    if (header_valid) begin
      out_valid = 1'b1;
      if (header_ok) begin
        out_kind = KIND_HEADER;
        out_data[47:0] = header_word[47:0];
        out_data[58:48] = {slice_id, header_entry};
        out_last = header_final;
        out_token = header_final ? {header_word[55:48], 2'd0} : 10'd0;
      end else begin
        out_kind = KIND_ERROR;
        out_last = 1'b1;
        out_end = 1'b1;
      end
    end else if (send) begin
      out_valid = 1'b1;
      if (error) begin
        out_kind = KIND_ERROR;
        out_last = 1'b1;
        out_end = 1'b1;
      end else begin
        out_data = bank_rd[beat_index];
        out_last = beat_last;
        out_end = sdu_end;
        out_bytes = sdu_end ? link_bytes : 4'd0;
        out_token = beat_last ? next_token : 10'd0;
      end
    end
  end

endmodule
