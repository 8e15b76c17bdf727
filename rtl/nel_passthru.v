module nel_passthru (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,
  input  wire         in_vld,
  input  wire [127:0] in_data,
  input  wire [31:0]  mrg_ticket,
  output wire [79:0]  rd_tag,
  output wire [79:0]  fwd_tag,
  output wire         ev_o_vld,
  output wire [127:0] ev_o_data,
  output wire [31:0]  ev_o_ticket
);

  // stage k holds an event from edge n+k, the ticket joins at stage 5
  wire [8:0]       valid;
  wire [9*128-1:0] data;
  wire [4*32-1:0]  ticket;

  assign valid[0] = in_vld;
  assign data[127:0] = in_data;
  assign ticket[31:0] = mrg_ticket;

  genvar k;
  generate
    for (k = 1; k <= 8; k = k + 1) begin : g_stage
      reg         stage_valid;
      reg [127:0] stage_data;
      wire        stage_clk;

      always @(posedge clk) begin
        if (rst) begin
          stage_valid <= 1'b0;
        end else begin
          stage_valid <= valid[k-1];
        end
      end

      nel_clock_gate u_gate (
        .clk        (clk),
        .enable     (valid[k-1]),
        .test_enable(test_enable),
        .gated_clk  (stage_clk)
      );

      always @(posedge stage_clk) begin
        stage_data <= data[(k-1)*128 +: 128];
      end

      assign valid[k] = stage_valid;
      assign data[k*128 +: 128] = stage_data;

      if (k >= 6) begin : g_ticket
        reg [31:0] stage_ticket;

        always @(posedge stage_clk) begin
          stage_ticket <= ticket[(k-6)*32 +: 32];
        end

        assign ticket[(k-5)*32 +: 32] = stage_ticket;
      end
    end
  endgenerate

  assign rd_tag = {data[3*128+111 -: 48], data[3*128+47 -: 32]};
  assign fwd_tag = {data[4*128+111 -: 48], data[4*128+47 -: 32]};

  assign ev_o_vld = valid[8];
  assign ev_o_data = data[8*128 +: 128];
  assign ev_o_ticket = ticket[3*32 +: 32];

endmodule
