module nel_reset_sync (
  input  wire clk,
  input  wire rst_n_async,
  input  wire test_mode,
  output wire rst
);

  // the scan flops have no asynchronous reset, so the pin is sampled
  // like any other asynchronous input and the reset is synchronous inside
  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  // shift mode holds the reset inactive
  assign rst = ~stage2 & ~test_mode;

endmodule
