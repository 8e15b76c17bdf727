`timescale 1ns / 1ps

module scan_shift_tb;

  localparam HALF_PERIOD = 5.0;
  localparam RING_OFFSET = 3.0;
  localparam WALK_BITS = 32;
  localparam EXTRA_CYCLES = 96;
  localparam MAX_CYCLES = 8192;

  reg clk;
  reg ring_clk;
  reg [7:0] scan_in;
  wire [7:0] scan_out;

  integer length [0:7];
  integer walk_position [0:7];
  integer errors [0:7];
  integer first_error [0:7];
  integer walk_seen [0:7];
  reg last_out [0:7];
  reg pattern [0:7][0:MAX_CYCLES-1];

  integer core_cycles;
  integer ring_cycles;
  integer core_count;
  integer ring_count;
  integer chain;
  integer cycle;
  integer seed;
  integer failed;
  integer core_chain;
  integer value;
  reg [8*16-1:0] plusarg;

  nel dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ev_i_vld   (1'b0),
    .ev_i_data  (128'd0),
    .tb_time    (64'd0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ev_o_vld   (),
    .ev_o_data  (),
    .ev_o_ticket(),
    .exp_tvalid (),
    .exp_tready (1'b0),
    .exp_tdata  (),
    .exp_tkeep  (),
    .exp_tlast  (),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .ring_i_vld (1'b0),
    .ring_i_sop (1'b0),
    .ring_i_data(32'd0),
    .ring_o_vld (),
    .ring_o_sop (),
    .ring_o_data()
  );

  // each flop inverts, so a chain of odd length returns the pattern inverted
  task compare;
    input integer number;
    input integer count;
    reg expected;
    begin
      if (count >= length[number]) begin
        expected = pattern[number][count - length[number]] ^ length[number][0];
        if (scan_out[number] !== expected) begin
          if (errors[number] == 0) begin
            first_error[number] = count;
          end
          errors[number] = errors[number] + 1;
        end
      end
      // the first change of a flushed output is the walking one, whatever the parity
      if (walk_seen[number] < 0 && scan_out[number] !== 1'bx && last_out[number] !== 1'bx
          && scan_out[number] !== last_out[number]) begin
        walk_seen[number] = count - walk_position[number];
      end
      last_out[number] = scan_out[number];
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (chain = 0; chain < 8; chain = chain + 1) begin
      $sformat(plusarg, "length%0d=%%d", chain);
      if (!$value$plusargs(plusarg, value)) begin
        value = 0;
      end
      length[chain] = value;
    end

    // a walking one in zeros, then random bits
    core_cycles = 0;
    ring_cycles = length[7] + EXTRA_CYCLES;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      if (length[chain] < 1) begin
        $display("FAIL chain %0d: no length given", chain);
        $finish;
      end
      if (chain < 7 && length[chain] + EXTRA_CYCLES > core_cycles) begin
        core_cycles = length[chain] + EXTRA_CYCLES;
      end
      walk_position[chain] = 4 + 3 * chain;
      errors[chain] = 0;
      first_error[chain] = -1;
      walk_seen[chain] = -1;
      last_out[chain] = 1'bx;
      for (cycle = 0; cycle < MAX_CYCLES; cycle = cycle + 1) begin
        if (cycle < WALK_BITS) begin
          pattern[chain][cycle] = (cycle == walk_position[chain]);
        end else begin
          pattern[chain][cycle] = $random(seed);
        end
      end
    end
    if (core_cycles > MAX_CYCLES || ring_cycles > MAX_CYCLES) begin
      $display("FAIL chains longer than the bench holds (%0d cycles)", MAX_CYCLES);
      $finish;
    end

    core_count = 0;
    ring_count = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      scan_in[chain] = pattern[chain][0];
    end
    clk = 1'b1;
    ring_clk = 1'b1;
    #(RING_OFFSET);
    forever begin
      #(HALF_PERIOD) ring_clk = ~ring_clk;
    end
  end

  initial begin
    #(HALF_PERIOD);
    forever begin
      clk = ~clk;
      #(HALF_PERIOD);
    end
  end

  always @(posedge clk) begin
    core_count <= core_count + 1;
  end

  always @(posedge ring_clk) begin
    ring_count <= ring_count + 1;
  end

  // compare and drive the next bit between rising edges
  always @(negedge clk) begin
    if (core_count < core_cycles) begin
      for (core_chain = 0; core_chain < 7; core_chain = core_chain + 1) begin
        compare(core_chain, core_count);
        scan_in[core_chain] <= pattern[core_chain][core_count];
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_count < ring_cycles) begin
      compare(7, ring_count);
      scan_in[7] <= pattern[7][ring_count];
    end
  end

  initial begin
    wait (core_cycles > 0);
    wait (core_count >= core_cycles && ring_count >= ring_cycles);
    #(4 * HALF_PERIOD);
    failed = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      if (errors[chain] == 0 && walk_seen[chain] == length[chain]) begin
        $display("pass chain %0d: %0d flops, walking one out after %0d cycles, %0d bits compared",
                 chain, length[chain], walk_seen[chain], (chain < 7 ? core_cycles : ring_cycles) - length[chain]);
      end else begin
        failed = failed + 1;
        $display("FAIL chain %0d: %0d flops, walking one out after %0d cycles, %0d wrong bits from cycle %0d",
                 chain, length[chain], walk_seen[chain], errors[chain], first_error[chain]);
      end
    end
    if (failed) begin
      $display("scan shift: %0d chains failed", failed);
    end else begin
      $display("scan shift: all chains passed");
    end
    $finish;
  end

endmodule
