module nel_merge (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,

  input  wire         fwd_logged,
  input  wire         fwd_create,
  input  wire         fwd_delete,
  input  wire [7:0]   fwd_index0,
  input  wire [7:0]   fwd_index1,
  input  wire [11:0]  fwd_tick,
  input  wire [63:0]  fwd_time,
  input  wire [79:0]  fwd_tag,
  input  wire [127:0] fwd_entry0,
  input  wire [127:0] fwd_entry1,
  input  wire         fwd_tag_match0,
  input  wire         fwd_tag_match1,
  input  wire         fwd_create_full0,
  input  wire         fwd_create_full1,
  input  wire         fwd_delete_full0,
  input  wire         fwd_delete_full1,
  input  wire         fwd_older,
  input  wire         fwd_older_near0,
  input  wire         fwd_older_near1,
  input  wire         fwd_near0,
  input  wire         fwd_near1,
  input  wire         fwd_scan_near0,
  input  wire         fwd_scan_near1,
  input  wire         fwd_key_equal,

  input  wire         scan_wrote,
  input  wire         scan_clear,
  input  wire         expire_vld,
  input  wire [5:0]   cfg_tick_shift,

  output reg  [3:0]   mrg_bank,
  output reg  [8:0]   mrg_slot,
  output reg  [127:0] mrg_entry,
  output reg  [31:0]  mrg_ticket,
  output reg          evict_vld,
  output reg  [255:0] evict_rec,
  output wire         table_empty,
  output reg          cnt_creates,
  output reg          cnt_deletes,
  output reg          cnt_hits,
  output reg          cnt_inserts
);

  reg        mrg_create_full;
  reg        mrg_delete_full;
  reg        opened;
  reg [11:0] serial_base;
  reg [11:0] serial_base_next;

  // the update just ahead and the scanner write just ahead replace the fwd entries
  wire near0 = fwd_near0 & ~mrg_slot[8];
  wire near1 = fwd_near1 & mrg_slot[8];
  wire scan_near0 = fwd_scan_near0 & scan_wrote;
  wire scan_near1 = fwd_scan_near1 & scan_wrote;

  wire valid0 = near0 | (fwd_entry0[127] & ~(scan_near0 & scan_clear));
  wire valid1 = near1 | (fwd_entry1[127] & ~(scan_near1 & scan_clear));
  wire overdue0 = ~near0 & (fwd_entry0[126] | (scan_near0 & ~scan_clear));
  wire overdue1 = ~near1 & (fwd_entry1[126] | (scan_near1 & ~scan_clear));
  wire tag_match0 = near0 ? fwd_key_equal : fwd_tag_match0;
  wire tag_match1 = near1 ? fwd_key_equal : fwd_tag_match1;
  wire create_full0 = near0 ? mrg_create_full : fwd_create_full0;
  wire create_full1 = near1 ? mrg_create_full : fwd_create_full1;
  wire delete_full0 = near0 ? mrg_delete_full : fwd_delete_full0;
  wire delete_full1 = near1 ? mrg_delete_full : fwd_delete_full1;

  wire [125:0] fields0 = near0 ? mrg_entry[125:0] : fwd_entry0[125:0];
  wire [125:0] fields1 = near1 ? mrg_entry[125:0] : fwd_entry1[125:0];

  // hit, free, oldest
  wire hit0 = valid0 & ~overdue0 & tag_match0;
  wire hit1 = valid1 & ~overdue1 & tag_match1;
  wire hit = hit0 | hit1;
  wire older = near0 ? fwd_older_near0 : (near1 ? fwd_older_near1 : fwd_older);
  wire victim = ~overdue0 & (overdue1 | older);
  wire side = ~hit0 & (hit1 | (valid0 & (~valid1 | victim)));
  wire evict = ~hit & valid0 & valid1;
  wire rollover0 = (fwd_create & create_full0) | (fwd_delete & delete_full0);
  wire rollover1 = (fwd_create & create_full1) | (fwd_delete & delete_full1);
  wire rollover = hit & (side ? rollover1 : rollover0);
  wire merged = hit & ~rollover;
  wire close = evict | rollover;

  // entry build
  wire [4:0] create_count0 = fields0[9:5] + {4'd0, fwd_create};
  wire [4:0] create_count1 = fields1[9:5] + {4'd0, fwd_create};
  wire [4:0] delete_count0 = fields0[4:0] + {4'd0, fwd_delete};
  wire [4:0] delete_count1 = fields1[4:0] + {4'd0, fwd_delete};

  wire [125:0] fields = side ? fields1 : fields0;
  wire         old_overdue = side ? overdue1 : overdue0;
  wire [4:0]   create_count = side ? create_count1 : create_count0;
  wire [4:0]   delete_count = side ? delete_count1 : delete_count0;
  wire [7:0]   index = side ? fwd_index1 : fwd_index0;
  wire [11:0]  first = merged ? fields[45:34] : fwd_tick;
  wire [11:0]  serial = opened ? serial_base_next : serial_base;
  wire [11:0]  entry_serial = merged ? fields[21:10] : serial;
  wire [4:0]   new_create = merged ? create_count : {4'd0, fwd_create};
  wire [4:0]   new_delete = merged ? delete_count : {4'd0, fwd_delete};

  always @(posedge clk) begin
    if (rst) begin
      mrg_bank <= 4'd0;
      evict_vld <= 1'b0;
      cnt_creates <= 1'b0;
      cnt_deletes <= 1'b0;
      cnt_hits <= 1'b0;
      cnt_inserts <= 1'b0;
    end else begin
      mrg_bank <= {4{fwd_logged}} & (4'd1 << {side, index[0]});
      evict_vld <= fwd_logged & close;
      cnt_creates <= fwd_logged & fwd_create;
      cnt_deletes <= fwd_logged & fwd_delete;
      cnt_hits <= fwd_logged & merged;
      cnt_inserts <= fwd_logged & ~merged;
    end
  end

  wire entry_clk;

  nel_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (fwd_logged),
    .test_enable(test_enable),
    .gated_clk  (entry_clk)
  );

  always @(posedge entry_clk) begin
    mrg_slot <= {side, index};
    mrg_entry <= {2'b10, fwd_tag, first, fwd_tick, entry_serial, new_create, new_delete};
    mrg_create_full <= &new_create;
    mrg_delete_full <= &new_delete;
  end

  // ticket
  always @(posedge clk) begin
    if (fwd_logged) begin
      mrg_ticket <= {merged ? 2'd0 : (close ? 2'd2 : 2'd1), side, index, entry_serial, first[8:0]};
    end else begin
      mrg_ticket <= {2'd3, 30'd0};
    end
  end

  // serial of opened entries, counted one event late so that the decision never reaches the adder
  always @(posedge clk) begin
    if (rst) begin
      opened <= 1'b0;
      serial_base <= 12'd0;
      serial_base_next <= 12'd1;
    end else begin
      opened <= fwd_logged & ~merged;
      serial_base <= serial;
      serial_base_next <= serial + 12'd1;
    end
  end

  // eviction and count records
  function [15:0] swap16;
    input [15:0] value;
    begin
      swap16 = {value[7:0], value[15:8]};
    end
  endfunction

  function [31:0] swap32;
    input [31:0] value;
    begin
      swap32 = {swap16(value[15:0]), swap16(value[31:16])};
    end
  endfunction

  wire record_clk;

  nel_clock_gate u_record_gate (
    .clk        (clk),
    .enable     (fwd_logged),
    .test_enable(test_enable),
    .gated_clk  (record_clk)
  );

  always @(posedge record_clk) begin
    evict_rec <= {
      16'd0,
      2'd0, cfg_tick_shift,
      swap16({4'd0, fields[21:10]}),
      index,
      side, 6'd0, old_overdue,
      rollover ? 8'd4 : 8'd3,
      3'd0, fields[4:0],
      3'd0, fields[9:5],
      swap16({4'd0, fields[33:22]}),
      swap16({4'd0, fields[45:34]}),
      swap32(fields[77:46]),
      swap32(fields[109:78]),
      swap16(fields[125:110]),
      swap32(fwd_time[31:0]),
      swap32(fwd_time[63:32])
    };
  end

  // occupancy count
  reg       free_insert;
  reg [9:0] occupancy;

  always @(posedge clk) begin
    if (rst) begin
      free_insert <= 1'b0;
      occupancy <= 10'd0;
    end else begin
      free_insert <= fwd_logged & ~hit & ~evict;
      occupancy <= occupancy + {9'd0, free_insert} - {9'd0, expire_vld};
    end
  end

  assign table_empty = occupancy == 10'd0;

endmodule
