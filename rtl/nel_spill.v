module nel_spill (
  input  wire         clk,
  input  wire         rst,

  input  wire [1:0]   write_valid,
  input  wire [15:0]  write_row,
  input  wire [511:0] write_data,
  output wire [1:0]   write_grant,
  input  wire         write_priority,
  input  wire [9:0]   commit_ptr,

  output wire [1:0]   read_freed,
  input  wire         beat_taken,
  output wire [1:0]   read_valid,
  output wire [3:0]   read_slot,
  output wire [511:0] read_data
);

  // two-word read window, the oldest unread word and the next one
  reg  [9:0] read_ptr;
  reg        ahead;
  reg  [1:0] slot_ptr;
  reg  [2:0] outstanding;

  wire [9:0] next_ptr = read_ptr + 10'd1;
  wire       near_ready = read_ptr != commit_ptr;
  wire       far_ready = near_ready & (next_ptr != commit_ptr) & ~ahead;
  wire       near_bank = read_ptr[0];
  wire       far_bank = ~read_ptr[0];

  // the drain holds four beats, counting those still in the RAM pipeline
  wire [2:0] credit = 3'd4 - outstanding + {2'd0, beat_taken};
  wire       credit_one = credit != 3'd0;
  wire       credit_two = credit[2:1] != 2'd0;

  // arbitration, one access per RAM
  wire       near_write = near_bank ? write_valid[1] : write_valid[0];
  wire       far_write = far_bank ? write_valid[1] : write_valid[0];
  wire       read_near = near_ready & credit_one & ~(write_priority & near_write);
  // the word after the oldest needs a credit for the oldest as well, whose slot
  // in the drain comes first
  wire       read_far = far_ready & ~far_write & credit_two;
  wire [1:0] read_bank = {(read_near & near_bank) | (read_far & far_bank),
                          (read_near & ~near_bank) | (read_far & ~far_bank)};

  assign write_grant = write_valid & ~read_bank;

  wire [9:0] read_step = {8'd0, read_near & (ahead | read_far), read_near & ~(ahead | read_far)};
  assign read_freed = read_step[1:0];

  always @(posedge clk) begin
    if (rst) begin
      read_ptr <= 10'd0;
      ahead <= 1'b0;
      slot_ptr <= 2'd0;
      outstanding <= 3'd0;
    end else begin
      read_ptr <= read_ptr + read_step;
      if (read_near) begin
        ahead <= 1'b0;
        slot_ptr <= slot_ptr + read_step[1:0];
      end else if (read_far) begin
        ahead <= 1'b1;
      end
      outstanding <= outstanding + {2'd0, read_near} + {2'd0, read_far} - {2'd0, beat_taken};
    end
  end

  // RAM input registers and read tracking
  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
      wire         near_here = read_near & (near_bank == bank);
      wire         read_here = read_bank[bank];
      wire         write_here = write_grant[bank];
      reg          enable_q;
      reg          write_q;
      reg  [7:0]   row_q;
      reg  [255:0] data_q;
      reg          pipe1_valid;
      reg  [1:0]   pipe1_slot;
      reg          pipe2_valid;
      reg  [1:0]   pipe2_slot;

      always @(posedge clk) begin
        if (rst) begin
          enable_q <= 1'b0;
          write_q <= 1'b0;
          pipe1_valid <= 1'b0;
          pipe2_valid <= 1'b0;
        end else begin
          enable_q <= write_here | read_here;
          write_q <= write_here;
          pipe1_valid <= read_here;
          pipe2_valid <= pipe1_valid;
        end
      end

      always @(posedge clk) begin
        if (write_here) begin
          row_q <= write_row[8*bank +: 8];
        end else if (near_here) begin
          row_q <= read_ptr[8:1];
        end else begin
          row_q <= next_ptr[8:1];
        end
        data_q <= write_data[256*bank +: 256];
        pipe1_slot <= near_here ? slot_ptr : slot_ptr + 2'd1;
        pipe2_slot <= pipe1_slot;
      end

      nel_spill_ram u_ram (
        .clk       (clk),
        .enable    (enable_q),
        .write     (write_q),
        .row       (row_q),
        .write_data(data_q),
        .read_data (read_data[256*bank +: 256])
      );

      assign read_valid[bank] = pipe2_valid;
      assign read_slot[2*bank +: 2] = pipe2_slot;
    end
  endgenerate

endmodule
