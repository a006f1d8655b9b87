// AXI4-Lite slave

module pdcp_axil_slave (
  input  logic        clk_axil,
  input  logic        rst_axil,
  input  logic        core_rst_sync,
  input  logic        core_rst_hub,
  input  logic        scan_en,

  // AXI4-Lite port
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:2] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [23:0] axil_wdata,
  input  logic [2:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:2] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // Access to the core domain
  output logic        access_req,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [23:0] access_wdata,
  output logic [2:0]  access_wstrb,
  input  logic        access_ack,
  input  logic [31:0] access_rdata
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LOAD = 3'd1;
  localparam logic [2:0] WAIT = 3'd2;
  localparam logic [2:0] RESP = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic [11:2] awaddr_port;
  logic [23:0] wdata_port;
  logic [2:0]  wstrb_port;
  logic [11:2] araddr_port;

  logic [2:0]  state;
  logic        write_taken;
  logic        write_ready;
  logic        core_rst_seen;
  logic        core_rst_hub_seen;
  logic        core_down;
  logic        can_accept;
  logic        take_write;
  logic        take_read;
  logic        load_request;
  logic        request_clk;
  logic        response_done;

  // Capture the address and data ports
  always_ff @(posedge clk_axil) begin
    awaddr_port <= axil_awaddr;
    wdata_port <= axil_wdata;
    wstrb_port <= axil_wstrb;
    araddr_port <= axil_araddr;
  end

  // Keep the port closed while the core is in reset, from the edge after
  // the first synchronized one until the core's own pipeline has released
  // it. The synchronizer's copy is asserted without a clock edge, so it is
  // taken into one flop before any flop uses it as data.
  always_ff @(posedge clk_axil) begin
    core_rst_seen <= core_rst_sync;
    core_rst_hub_seen <= core_rst_hub;
  end

  assign core_down = core_rst_seen || core_rst_hub_seen;

  // Raise both write readies together from one flop, and prefer the write
  assign can_accept = (state == IDLE) && !write_ready && !axil_arready && !core_down && !access_ack;
  assign take_write = can_accept && axil_awvalid && axil_wvalid;
  assign take_read = can_accept && !(axil_awvalid && axil_wvalid) && axil_arvalid;

  always_ff @(posedge clk_axil) begin
    if (rst_axil) begin
      write_ready <= 1'b0;
      axil_arready <= 1'b0;
    end else begin
      write_ready <= take_write;
      axil_arready <= take_read;
    end
  end

  assign axil_awready = write_ready;
  assign axil_wready = write_ready;

  // Hold the request for the core
  assign load_request = (state == LOAD);

  pdcp_clock_gate u_request_gate (
    .clk       (clk_axil),
    .enable    (load_request),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_write <= write_taken;
    access_addr <= write_taken ? awaddr_port : araddr_port;
    access_wdata <= wdata_port;
    access_wstrb <= wstrb_port;
  end

  // Step through one access
  assign response_done = (axil_bvalid && axil_bready) || (axil_rvalid && axil_rready);

  always_ff @(posedge clk_axil) begin
    if (rst_axil) begin
      state <= IDLE;
      write_taken <= 1'b0;
      access_req <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_bresp <= OKAY;
      axil_rvalid <= 1'b0;
      axil_rdata <= 32'd0;
      axil_rresp <= OKAY;
    end else begin
      case (state)
        IDLE: begin
          if (write_ready) begin
            state <= LOAD;
            write_taken <= 1'b1;
          end else if (axil_arready) begin
            state <= LOAD;
            write_taken <= 1'b0;
          end
        end
        LOAD: begin
          state <= WAIT;
          access_req <= 1'b1;
        end
        WAIT: begin
          if (core_down || access_ack) begin
            state <= RESP;
            access_req <= 1'b0;
            axil_bvalid <= write_taken;
            axil_bresp <= core_down ? SLVERR : OKAY;
            axil_rvalid <= !write_taken;
            axil_rresp <= core_down ? SLVERR : OKAY;
            axil_rdata <= core_down ? 32'd0 : access_rdata;
          end
        end
        RESP: begin
          if (response_done) begin
            state <= DRAIN;
            axil_bvalid <= 1'b0;
            axil_rvalid <= 1'b0;
          end
        end
        default: begin
          if (!access_ack || core_down) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
