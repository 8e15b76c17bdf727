module nel_ring_node (
  input  wire        ring_clk,
  input  wire        ring_rst,
  input  wire        core_in_reset,

  input  wire        ring_i_vld,
  input  wire        ring_i_sop,
  input  wire [31:0] ring_i_data,
  output reg         ring_o_vld,
  output reg         ring_o_sop,
  output reg  [31:0] ring_o_data,

  output wire        access_start,
  output wire        access_write,
  output wire [15:0] access_addr,
  output wire [31:0] access_wdata,
  input  wire        access_busy,
  input  wire        read_done,
  input  wire [31:0] read_data,
  input  wire [15:0] request_addr
);

  localparam KIND_READ      = 2'd0;
  localparam KIND_WRITE     = 2'd1;
  localparam KIND_RESPONSE  = 2'd2;
  localparam KIND_ENUMERATE = 2'd3;
  localparam STATUS_OK      = 2'd0;
  localparam STATUS_RETRY   = 2'd1;

  reg        in_vld;
  reg        in_sop;
  reg [31:0] in_data;
  reg        after_header;
  reg        node_valid;
  reg [3:0]  node_number;
  reg        held_valid;
  reg [31:0] held_data;
  reg        packet_enumerate;
  reg        packet_response;
  reg        packet_held;
  reg        packet_start;
  reg        packet_write;
  reg [15:0] packet_addr;
  reg [31:0] out_word;

  // port registers
  always @(posedge ring_clk) begin
    if (ring_rst) begin
      in_vld <= 1'b0;
    end else begin
      in_vld <= ring_i_vld;
    end
  end

  always @(posedge ring_clk) begin
    in_sop <= ring_i_sop;
    in_data <= ring_i_data;
  end

  // framing
  wire header = in_vld & in_sop;
  wire data_word = in_vld & ~in_sop & after_header;

  // header decode
  wire [3:0]  header_node = in_data[31:28];
  wire [1:0]  header_kind = in_data[27:26];
  wire [15:0] header_addr = in_data[15:0];

  wire is_request = (header_kind == KIND_READ) | (header_kind == KIND_WRITE);
  wire request = header & is_request & node_valid & (header_node == node_number);
  wire enumerate = header & (header_kind == KIND_ENUMERATE);
  wire stalled = core_in_reset | access_busy;
  wire held_match = held_valid & (header_kind == KIND_READ) & (header_addr == request_addr);
  wire answer_ok = ~stalled & ((header_kind == KIND_WRITE) | held_match);
  wire [1:0] status = answer_ok ? STATUS_OK : STATUS_RETRY;
  wire [31:0] response = {header_node, KIND_RESPONSE, status, in_data[23:0]};

  // packet state for the data word
  always @(posedge ring_clk) begin
    if (ring_rst) begin
      after_header <= 1'b0;
      packet_enumerate <= 1'b0;
      packet_response <= 1'b0;
      packet_held <= 1'b0;
      packet_start <= 1'b0;
    end else begin
      after_header <= header;
      packet_enumerate <= enumerate;
      packet_response <= request;
      packet_held <= request & ~stalled & held_match;
      packet_start <= request & ~stalled & ~held_match;
    end
  end

  always @(posedge ring_clk) begin
    packet_write <= header_kind[0];
    packet_addr <= header_addr;
  end

  // the access starts with the data word, so a header that loses its data
  // word changes nothing
  assign access_start = data_word & packet_start;
  assign access_write = packet_write;
  assign access_addr = packet_addr;
  assign access_wdata = in_data;

  // node number
  always @(posedge ring_clk) begin
    if (ring_rst) begin
      node_valid <= 1'b0;
      node_number <= 4'd0;
    end else if (data_word & packet_enumerate) begin
      node_valid <= 1'b1;
      node_number <= in_data[3:0];
    end
  end

  // held read data
  always @(posedge ring_clk) begin
    if (ring_rst) begin
      held_valid <= 1'b0;
    end else if (read_done) begin
      held_valid <= 1'b1;
    end else if (data_word & (packet_held | packet_start)) begin
      held_valid <= 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (read_done) begin
      held_data <= read_data;
    end
  end

  // a lone header must leave as an idle cycle. the header moves on at the edge
  // that samples its data word, so these two pins also feed the output register
  wire data_follows = ring_i_vld & ~ring_i_sop;
  wire header_out = header & data_follows;

  // output word
  always @(*) begin
    out_word = 32'd0;
    if (header_out & request) begin
      out_word = response;
    end else if (header_out) begin
      out_word = in_data;
    end else if (data_word & packet_enumerate) begin
      out_word = in_data + 32'd1;
    end else if (data_word & packet_held) begin
      out_word = held_data;
    end else if (data_word & ~packet_response) begin
      out_word = in_data;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_o_vld <= 1'b0;
      ring_o_sop <= 1'b0;
      ring_o_data <= 32'd0;
    end else begin
      ring_o_vld <= header_out | data_word;
      ring_o_sop <= header_out;
      ring_o_data <= out_word;
    end
  end

endmodule
