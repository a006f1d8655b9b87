// Top-level smoke test

module tb_top_smoke #(
  parameter int NUM_SLICES = 8
);

  localparam int SCAN_CHAINS = 4 * NUM_SLICES + 3;
  localparam int TIMEOUT_CYCLES = 4000;

  logic                   clk_core;
  logic                   clk_axil;
  logic                   rst_core_n;
  logic                   rst_axil_n;

  logic                   pdcp_valid;
  logic                   pdcp_ready;
  logic [127:0]           pdcp_data;
  logic [47:0]            pdcp_desc;
  logic                   pdcp_last;
  logic [3:0]             pdcp_bytes;
  logic                   pdcp_handle_valid;
  logic [10:0]            pdcp_handle;
  logic                   pdcp_free_valid;
  logic                   pdcp_free_ready;
  logic [10:0]            pdcp_free_handle;
  logic [1:0]             pdcp_free_cause;

  logic [1:0]             req_valid;
  logic [1:0]             req_ready;
  logic [1:0][31:0]       req;
  logic [1:0]             leg_valid;
  logic [1:0][127:0]      leg_data;
  logic [1:0][1:0]        leg_kind;
  logic [1:0]             leg_last;
  logic [1:0]             leg_end;
  logic [1:0][3:0]        leg_bytes;
  logic [1:0][9:0]        leg_token;
  logic [1:0]             leg_credit;
  logic [1:0]             ack_valid;
  logic [1:0]             ack_ready;
  logic [1:0][15:0]       ack;
  logic [1:0]             notice_valid;
  logic [1:0][10:0]       notice_handle;

  logic                   axil_awvalid;
  logic                   axil_awready;
  logic [11:0]            axil_awaddr;
  logic                   axil_wvalid;
  logic                   axil_wready;
  logic [31:0]            axil_wdata;
  logic [3:0]             axil_wstrb;
  logic                   axil_bvalid;
  logic                   axil_bready;
  logic [1:0]             axil_bresp;
  logic                   axil_arvalid;
  logic                   axil_arready;
  logic [11:0]            axil_araddr;
  logic                   axil_rvalid;
  logic                   axil_rready;
  logic [31:0]            axil_rdata;
  logic [1:0]             axil_rresp;

  logic [SCAN_CHAINS-1:0] scan_out;

  int                     cycle;
  int                     passed;
  int                     failed;

  pdcp_top #(
    .NUM_SLICES (NUM_SLICES)
  ) dut (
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
    .lega_req_valid     (req_valid[0]),
    .lega_req_ready     (req_ready[0]),
    .lega_req           (req[0]),
    .lega_valid         (leg_valid[0]),
    .lega_data          (leg_data[0]),
    .lega_kind          (leg_kind[0]),
    .lega_last          (leg_last[0]),
    .lega_end           (leg_end[0]),
    .lega_bytes         (leg_bytes[0]),
    .lega_token         (leg_token[0]),
    .lega_credit        (leg_credit[0]),
    .lega_ack_valid     (ack_valid[0]),
    .lega_ack_ready     (ack_ready[0]),
    .lega_ack           (ack[0]),
    .lega_notice_valid  (notice_valid[0]),
    .lega_notice_handle (notice_handle[0]),
    .legb_req_valid     (req_valid[1]),
    .legb_req_ready     (req_ready[1]),
    .legb_req           (req[1]),
    .legb_valid         (leg_valid[1]),
    .legb_data          (leg_data[1]),
    .legb_kind          (leg_kind[1]),
    .legb_last          (leg_last[1]),
    .legb_end           (leg_end[1]),
    .legb_bytes         (leg_bytes[1]),
    .legb_token         (leg_token[1]),
    .legb_credit        (leg_credit[1]),
    .legb_ack_valid     (ack_valid[1]),
    .legb_ack_ready     (ack_ready[1]),
    .legb_ack           (ack[1]),
    .legb_notice_valid  (notice_valid[1]),
    .legb_notice_handle (notice_handle[1]),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_awaddr        (axil_awaddr),
    .axil_awprot        (3'd0),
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
    .axil_arprot        (3'd0),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  // Drive both clocks from one process, so their rising edges fall in the same step
  initial begin
    clk_core = 1'b0;
    clk_axil = 1'b0;
    forever begin
      #1;
      clk_core = 1'b1;
      clk_axil = !clk_axil;
      #1;
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT_CYCLES) begin
      $display("top_smoke: timeout at cycle %0d", cycle);
      $display("top_smoke: %0d passed, %0d failed", passed, failed + 1);
      $fatal(1, "timeout");
    end
  end

  // Record one check
  task automatic check(input string what, input logic ok);
    if (ok) begin
      passed++;
      $display("top_smoke: ok   %s", what);
    end else begin
      failed++;
      $display("top_smoke: FAIL %s (cycle %0d)", what, cycle);
    end
  endtask

  // Collect the beats of each leg
  typedef struct {
    int           at;
    logic [1:0]   kind;
    logic [127:0] data;
    logic         last;
    logic         fin;
    logic [3:0]   bytes;
    logic [9:0]   token;
  } beat_t;

  beat_t beats_a[$];
  beat_t beats_b[$];
  int    notices_b[$];

  always @(posedge clk_core) begin
    beat_t b;
    for (int x = 0; x < 2; x++) begin
      if (leg_valid[x]) begin
        b.at = cycle;
        b.kind = leg_kind[x];
        b.data = leg_data[x];
        b.last = leg_last[x];
        b.fin = leg_end[x];
        b.bytes = leg_bytes[x];
        b.token = leg_token[x];
        if (x == 0) begin
          beats_a.push_back(b);
        end else begin
          beats_b.push_back(b);
        end
      end
    end
    if (notice_valid[1]) begin
      notices_b.push_back(int'(notice_handle[1]));
    end
    if (notice_valid[0]) begin
      $display("top_smoke: unexpected notice on leg A for 0x%03h", notice_handle[0]);
      failed++;
    end
  end

  // Record issued and returned handles
  logic [10:0] issued[$];
  int          freed_dropped;

  always @(posedge clk_core) begin
    if (pdcp_handle_valid) begin
      issued.push_back(pdcp_handle);
    end
    if (pdcp_free_valid && pdcp_free_ready && pdcp_free_cause == 2'd1) begin
      freed_dropped++;
    end
  end

  // AXI4-Lite read
  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(negedge clk_axil);
    axil_arvalid = 1'b1;
    axil_araddr = addr;
    do @(posedge clk_axil); while (!axil_arready);
    @(negedge clk_axil);
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    do @(posedge clk_axil); while (!axil_rvalid);
    data = axil_rdata;
    resp = axil_rresp;
    @(negedge clk_axil);
    axil_rready = 1'b0;
  endtask

  // AXI4-Lite write
  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    @(negedge clk_axil);
    axil_awvalid = 1'b1;
    axil_awaddr = addr;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    do @(posedge clk_axil); while (!(axil_awready && axil_wready));
    @(negedge clk_axil);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    do @(posedge clk_axil); while (!axil_bvalid);
    resp = axil_bresp;
    @(negedge clk_axil);
    axil_bready = 1'b0;
  endtask

  // Offer a read request and return the cycle it was taken
  task automatic read_request(input int x, input logic [31:0] value, output int taken_at);
    @(negedge clk_core);
    req_valid[x] = 1'b1;
    req[x] = value;
    do @(posedge clk_core); while (!req_ready[x]);
    taken_at = cycle;
    @(negedge clk_core);
    req_valid[x] = 1'b0;
  endtask

  // Wait until a leg has delivered a number of beats
  task automatic wait_beats(input int x, input int count);
    while ((x == 0 ? beats_a.size() : beats_b.size()) < count) begin
      @(posedge clk_core);
    end
  endtask

  // Send an acknowledgment
  task automatic send_ack(input int x, input logic [10:0] handle, input logic [1:0] status);
    @(negedge clk_core);
    ack_valid[x] = 1'b1;
    ack[x] = {handle, status, 3'd0};
    do @(posedge clk_core); while (!ack_ready[x]);
    @(negedge clk_core);
    ack_valid[x] = 1'b0;
  endtask

  localparam logic [47:0] DESC = {29'h0ABC_DEF1, 14'd40, 5'd3};

  function automatic logic [127:0] stream_data(input int sdu, input int n);
    return {4{32'h5EED_0000 + 32'(256 * sdu + n)}};
  endfunction

  function automatic logic [127:0] beat_data(input int n);
    return {4{32'hC0DE_0000 + 32'(n)}};
  endfunction

  initial begin
    logic [31:0] value;
    logic [1:0]  resp;
    logic [10:0] handle;
    int          last_taken;
    int          handle_at;
    int          taken_at;
    int          token_chunk;

    passed = 0;
    failed = 0;
    freed_dropped = 0;
    cycle = 0;
    rst_core_n = 1'b0;
    rst_axil_n = 1'b0;
    pdcp_valid = 1'b0;
    pdcp_data = '0;
    pdcp_desc = '0;
    pdcp_last = 1'b0;
    pdcp_bytes = '0;
    pdcp_free_ready = 1'b0;
    req_valid = '0;
    req = '0;
    leg_credit = '0;
    ack_valid = '0;
    ack = '0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;

    // Hold both resets for their minimum length
    repeat (40) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;
    $display("top_smoke: resets released at cycle %0d", cycle);
    while (!pdcp_ready) begin
      @(posedge clk_core);
    end
    $display("top_smoke: pdcp_ready high at cycle %0d", cycle);
    check("ingress opens 7 cycles after the first edge that samples the reset high", cycle == 40 + 7);

    // Read the identification register
    axil_read(12'h000, value, resp);
    check("ID reads the slice count", value == (32'h5044_0000 | 32'(NUM_SLICES)) && resp == 2'b00);

    // Configure bearer 3 with duplication and no timer
    axil_write(12'h10C, 32'h0001_0000, resp);
    check("BEARER[3] write answered OKAY", resp == 2'b00);
    axil_read(12'h10C, value, resp);
    check("BEARER[3] reads back", value == 32'h0001_0000);

    // Grant each leg 16 credits
    for (int k = 0; k < 16; k++) begin
      @(negedge clk_core);
      leg_credit = 2'b11;
    end
    @(negedge clk_core);
    leg_credit = 2'b00;

    // Write one SDU of 40 bytes in three beats
    $display("top_smoke: writing one SDU");
    for (int n = 0; n < 3; n++) begin
      @(negedge clk_core);
      pdcp_valid = 1'b1;
      pdcp_data = beat_data(n);
      pdcp_desc = DESC;
      pdcp_last = (n == 2);
      pdcp_bytes = (n == 2) ? 4'd8 : 4'd0;
      do @(posedge clk_core); while (!pdcp_ready);
      last_taken = cycle;
    end
    @(negedge clk_core);
    pdcp_valid = 1'b0;
    while (!pdcp_handle_valid) begin
      @(posedge clk_core);
    end
    handle = pdcp_handle;
    handle_at = cycle;
    $display("top_smoke: handle 0x%03h issued %0d cycles after the last beat", handle, handle_at - last_taken);
    check("handle issued 1 to 8 cycles after the last beat", handle_at - last_taken >= 1 && handle_at - last_taken <= 8);

    // Read the whole SDU with its header on leg A
    read_request(0, {handle, 1'b1, 8'd0, 2'd0, 10'd3}, taken_at);
    wait_beats(0, 4);
    $display("top_smoke: leg A head burst, first beat %0d cycles after the request", beats_a[0].at - taken_at);
    check("leg A latency at most 14", beats_a[0].at - taken_at <= 14);
    check("leg A header beat", beats_a[0].kind == 2'd1 && beats_a[0].data == {69'd0, handle, DESC} && !beats_a[0].last);
    for (int n = 0; n < 3; n++) begin
      check($sformatf("leg A data beat %0d", n), beats_a[n+1].kind == 2'd0 && beats_a[n+1].data == beat_data(n) && beats_a[n+1].at == beats_a[0].at + n + 1);
    end
    check("leg A last beat ends the burst and the SDU", beats_a[3].last && beats_a[3].fin && beats_a[3].bytes == 4'd8);

    // Read two beats with the header on leg B, then continue from the token
    read_request(1, {handle, 1'b1, 8'd0, 2'd0, 10'd2}, taken_at);
    wait_beats(1, 3);
    $display("top_smoke: leg B head burst, first beat %0d cycles after the request", beats_b[0].at - taken_at);
    check("leg B latency at most 14", beats_b[0].at - taken_at <= 14);
    check("leg B header beat", beats_b[0].kind == 2'd1 && beats_b[0].data[58:48] == handle);
    check("leg B burst ends early on its own count", beats_b[2].last && !beats_b[2].fin && beats_b[2].token[1:0] == 2'd2);
    token_chunk = int'(beats_b[2].token[9:2]);
    read_request(1, {handle, 1'b0, 8'(token_chunk), 2'd2, 10'd5}, taken_at);
    wait_beats(1, 4);
    $display("top_smoke: leg B continuation, first beat %0d cycles after the request", beats_b[3].at - taken_at);
    check("leg B continuation latency at most 14", beats_b[3].at - taken_at <= 14);
    check("leg B continuation returns the final beat", beats_b[3].data == beat_data(2) && beats_b[3].last && beats_b[3].fin);

    // Ask for zero beats without head, which the hub answers with an error beat
    read_request(0, {handle, 1'b0, 8'd0, 2'd0, 10'd0}, taken_at);
    wait_beats(0, 5);
    check("leg A error beat for zero beats", beats_a[4].kind == 2'd2 && beats_a[4].last && beats_a[4].fin && beats_a[4].data == '0);

    // Deliver on leg A, which owes leg B a notice
    send_ack(0, handle, 2'd1);
    repeat (20) @(posedge clk_core);
    check("leg B notified", notices_b.size() == 1 && notices_b[0] == int'(handle));
    send_ack(1, handle, 2'd2);

    // Take the freed handle
    @(negedge clk_core);
    pdcp_free_ready = 1'b1;
    do @(posedge clk_core); while (!pdcp_free_valid);
    check("handle returned as delivered", pdcp_free_handle == handle && pdcp_free_cause == 2'd0);
    @(negedge clk_core);
    pdcp_free_ready = 1'b0;

    // A second report for the same handle is dropped and counted
    send_ack(1, handle, 2'd1);
    send_ack(1, handle, 2'd3);
    repeat (20) @(posedge clk_core);

    // Read the counters
    axil_read(12'h010, value, resp);
    check("SDUS_IN is 1", value == 32'd1);
    axil_read(12'h014, value, resp);
    check("FREED_DELIVERED is 1", value == 32'd1);
    axil_read(12'h024, value, resp);
    check("DROPPED_REPORTS_B is 2", value == 32'd2);
    axil_read(12'h028, value, resp);
    check("ERROR_BEATS_A is 1", value == 32'd1);

    // Stream six SDUs back to back and check one beat a cycle
    $display("top_smoke: streaming six SDUs back to back");
    begin
      int lengths[6] = '{1, 5, 4, 9, 2, 17};
      int first_taken;
      int beats_total;
      int handles_before;
      logic [10:0] long_handle;
      int base;

      handles_before = issued.size();
      beats_total = 0;
      @(negedge clk_core);
      for (int k = 0; k < 6; k++) begin
        for (int n = 0; n < lengths[k]; n++) begin
          pdcp_valid = 1'b1;
          pdcp_data = stream_data(k, n);
          pdcp_desc = {29'(k), 14'(16 * lengths[k]), 5'd3};
          pdcp_last = (n == lengths[k] - 1);
          pdcp_bytes = 4'd0;
          do @(posedge clk_core); while (!pdcp_ready);
          if (beats_total == 0) begin
            first_taken = cycle;
          end
          last_taken = cycle;
          beats_total++;
          @(negedge clk_core);
        end
      end
      pdcp_valid = 1'b0;
      $display("top_smoke: %0d beats taken in %0d cycles", beats_total, last_taken - first_taken + 1);
      check("ingress takes one beat a cycle across SDUs", last_taken - first_taken + 1 == beats_total);
      repeat (12) @(posedge clk_core);
      check("six handles issued in order", issued.size() == handles_before + 6);
      long_handle = issued[handles_before + 5];

      // Read the long SDU with 11 credits left, so that it pauses after header,
      // chunk 0 and chunk 1, because chunk 2 needs 4 credits held at once
      base = beats_a.size();
      read_request(0, {long_handle, 1'b1, 8'd0, 2'd0, 10'd17}, taken_at);
      repeat (60) @(posedge clk_core);
      $display("top_smoke: %0d beats sent on leg A with the credits left", beats_a.size() - base);
      check("leg A pauses at the chunk its credits do not cover", beats_a.size() - base == 9);
      for (int k = 0; k < 16; k++) begin
        @(negedge clk_core);
        leg_credit = 2'b01;
      end
      @(negedge clk_core);
      leg_credit = 2'b00;
      wait_beats(0, base + 18);
      check("long burst header", beats_a[base].kind == 2'd1 && beats_a[base].data[58:48] == long_handle);
      for (int n = 0; n < 17; n++) begin
        check($sformatf("long burst beat %0d", n), beats_a[base + 1 + n].kind == 2'd0 && beats_a[base + 1 + n].data == stream_data(5, n)
              && beats_a[base + 1 + n].last == (n == 16) && beats_a[base + 1 + n].fin == (n == 16));
      end

      // Release the six SDUs
      for (int k = 0; k < 6; k++) begin
        send_ack(0, issued[handles_before + k], 2'd2);
        send_ack(1, issued[handles_before + k], 2'd2);
      end
      @(negedge clk_core);
      pdcp_free_ready = 1'b1;
      repeat (60) @(posedge clk_core);
      @(negedge clk_core);
      pdcp_free_ready = 1'b0;
      check("six handles returned as dropped", freed_dropped == 6);
    end

    // A core reset answers an accepted read with SLVERR
    @(negedge clk_axil);
    axil_arvalid = 1'b1;
    axil_araddr = 12'h000;
    do @(posedge clk_axil); while (!axil_arready);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    @(negedge clk_axil);
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    do @(posedge clk_axil); while (!axil_rvalid);
    check("read cut by a core reset answered SLVERR", axil_rresp == 2'b10);
    @(negedge clk_axil);
    axil_rready = 1'b0;
    repeat (40) @(negedge clk_core);
    rst_core_n = 1'b1;
    axil_read(12'h010, value, resp);
    check("core reset clears SDUS_IN", value == 32'd0 && resp == 2'b00);

    $display("top_smoke: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "smoke test failed");
    end
    $finish;
  end

endmodule
