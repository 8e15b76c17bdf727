module nel_record_queue (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,

  input  wire         evict_vld,
  input  wire [255:0] evict_rec,
  input  wire         expire_vld,
  input  wire [255:0] expire_rec,
  output reg          room2,

  input  wire [1:0]   take,
  output reg  [3:0]   count,
  output wire [255:0] head0,
  output wire [255:0] head1,

  output reg  [1:0]   cnt_records,
  output reg          cnt_dropped
);

  reg  [2:0] write_ptr;
  reg  [2:0] read_ptr;

  // admission against the registered occupancy
  wire       evict_accept = evict_vld & ~count[3];
  wire       expire_accept = expire_vld & ((count <= 4'd6) | ((count == 4'd7) & ~evict_accept));
  wire [2:0] expire_ptr = write_ptr + {2'b00, evict_accept};
  wire [1:0] accepted = {1'b0, evict_accept} + {1'b0, expire_accept};

  wire [3:0] count_next = count + {2'b00, accepted} - {2'b00, take};

  // slots
  wire [2047:0] slots;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_slot
      wire       load_evict = evict_accept & (write_ptr == i);
      wire       load_expire = expire_accept & (expire_ptr == i);
      wire       slot_clk;
      reg  [255:0] data;

      nel_clock_gate u_gate (
        .clk        (clk),
        .enable     (load_evict | load_expire),
        .test_enable(test_enable),
        .gated_clk  (slot_clk)
      );

      always @(posedge slot_clk) begin
        if (load_evict) begin
          data <= evict_rec;
        end else begin
          data <= expire_rec;
        end
      end

      assign slots[256*i +: 256] = data;
    end
  endgenerate

  wire [2:0] read_next_ptr = read_ptr + 3'd1;

  assign head0 = slots[256*read_ptr +: 256];
  assign head1 = slots[256*read_next_ptr +: 256];

  // pointers and occupancy
  // room2 leaves space for four more records, so that an expiry decided on it
  // still fits when it lands one cycle later behind two earlier records
  always @(posedge clk) begin
    if (rst) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 4'd0;
      room2 <= 1'b0;
      cnt_records <= 2'd0;
      cnt_dropped <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {1'b0, accepted};
      read_ptr <= read_ptr + {1'b0, take};
      count <= count_next;
      room2 <= count_next <= 4'd4;
      cnt_records <= accepted;
      cnt_dropped <= (evict_vld & ~evict_accept) | (expire_vld & ~expire_accept);
    end
  end

endmodule
