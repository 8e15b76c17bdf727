module nel_cdc_handshake (
  input  wire        ring_clk,
  input  wire        ring_rst,
  input  wire        start,
  input  wire        start_write,
  input  wire [15:0] start_addr,
  input  wire [31:0] start_wdata,
  output wire        busy,
  output wire        read_done,
  output wire [31:0] read_data,
  output wire [15:0] request_addr,

  input  wire        clk,
  output reg         access,
  output reg         access_write,
  output reg  [15:0] access_addr,
  output reg  [31:0] access_wdata,
  input  wire [31:0] access_rdata
);

  reg        request;
  reg        request_write;
  reg [15:0] request_addr_held;
  reg [31:0] request_wdata;
  wire       ack_seen;
  reg        ack;
  reg        access_setup;
  reg [31:0] ack_data;
  wire       request_seen;
  wire       capture;

  // ring side
  nel_sync u_ack_sync (
    .clk     (ring_clk),
    .async_in(ack),
    .sync_out(ack_seen)
  );

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (ack_seen) begin
      request <= 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (start) begin
      request_write <= start_write;
      request_addr_held <= start_addr;
      request_wdata <= start_wdata;
    end
  end

  // the node stays busy until the acknowledge has also fallen, so a new
  // request never meets the tail of an old one, after a ring reset too
  assign busy = request | ack_seen;
  assign read_done = request & ack_seen & ~request_write;
  assign request_addr = request_addr_held;

  // core side
  nel_sync u_request_sync (
    .clk     (clk),
    .async_in(request),
    .sync_out(request_seen)
  );

  assign capture = request_seen & ~ack & ~access_setup & ~access;

  always @(posedge clk) begin
    if (capture) begin
      access_write <= request_write;
      access_addr <= request_addr_held;
      access_wdata <= request_wdata;
    end
  end

  // the core reset leaves this side running, so an access that meets the
  // reset is acknowledged and the registers, held in reset, ignore it.
  // access follows capture by two cycles to let the registers decode the
  // held address into flops before the strobe
  always @(posedge clk) begin
    access_setup <= capture;
    access <= access_setup;
    ack <= access | (ack & request_seen);
  end

  always @(posedge clk) begin
    if (access) begin
      ack_data <= access_rdata;
    end
  end

  assign read_data = ack_data;

endmodule
