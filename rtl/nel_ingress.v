module nel_ingress (
  input  wire         clk,
  input  wire         rst,
  input  wire         ev_i_vld,
  input  wire [127:0] ev_i_data,
  input  wire [63:0]  tb_time,
  output reg          in_vld,
  output reg  [127:0] in_data,
  output reg  [63:0]  in_time
);

  always @(posedge clk) begin
    if (rst) begin
      in_vld <= 1'b0;
    end else begin
      in_vld <= ev_i_vld;
    end
  end

  always @(posedge clk) begin
    in_data <= ev_i_data;
    in_time <= tb_time;
  end

endmodule
