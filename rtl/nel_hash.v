module nel_hash (
  input  wire        clk,
  input  wire        rst,
  input  wire        in_vld,
  input  wire [1:0]  in_kind,
  input  wire [47:0] in_key,
  input  wire [63:0] in_time,
  input  wire        cfg_enable,
  input  wire [15:0] cfg_hash_seed,
  input  wire [5:0]  cfg_tick_shift,
  output wire        in_logged,
  output reg  [7:0]  in_index0,
  output reg  [7:0]  in_index1,
  output reg         hsh_logged,
  output reg         hsh_create,
  output reg         hsh_delete,
  output reg  [7:0]  hsh_index0,
  output reg  [7:0]  hsh_index1,
  output reg  [11:0] hsh_tick,
  output reg  [63:0] hsh_time
);

  localparam [31:0] MULTIPLIER0 = 32'h9E3779B1;
  localparam [31:0] MULTIPLIER1 = 32'h85EBCA77;

  // row i of the H3 matrix is bits 31:24 of (i+1) times the multiplier
  // verilator lint_off UNUSEDSIGNAL
  function [7:0] h3_row;
    input [31:0] multiplier;
    input integer row;
    reg [31:0] product;
    begin
      product = (row + 1) * multiplier;
      h3_row = product[31:24];
    end
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  integer i;

  always @(*) begin
    in_index0 = cfg_hash_seed[7:0];
    in_index1 = cfg_hash_seed[15:8];
    for (i = 0; i < 48; i = i + 1) begin
      if (in_key[i]) begin
        in_index0 = in_index0 ^ h3_row(MULTIPLIER0, i);
        in_index1 = in_index1 ^ h3_row(MULTIPLIER1, i);
      end
    end
  end

  wire is_create = in_kind == 2'b01;
  wire is_delete = in_kind == 2'b10;

  assign in_logged = in_vld & cfg_enable & (is_create | is_delete);

  // tick shift is 16 to 40
  wire [5:0]  tick_offset = cfg_tick_shift - 6'd16;
  wire [47:0] time_upper = in_time[63:16];
  wire [11:0] tick = time_upper[tick_offset +: 12];

  always @(posedge clk) begin
    if (rst) begin
      hsh_logged <= 1'b0;
    end else begin
      hsh_logged <= in_logged;
    end
  end

  always @(posedge clk) begin
    hsh_create <= is_create;
    hsh_delete <= is_delete;
    hsh_index0 <= in_index0;
    hsh_index1 <= in_index1;
    hsh_tick <= tick;
    hsh_time <= in_time;
  end

endmodule
