module nel_scanner #(
  parameter FWD_DEPTH = 4
) (
  input  wire                       clk,
  input  wire                       rst,
  input  wire                       test_enable,

  input  wire                       in_logged,
  input  wire                       in_bank0,
  input  wire                       in_bank1,
  output wire                       scan_go,
  output wire [8:0]                 scan_slot,

  input  wire [511:0]               rd_data,
  input  wire [11:0]                rd_tick,
  input  wire [63:0]                fwd_time,
  input  wire [7:0]                 fwd_index0,
  input  wire [7:0]                 fwd_index1,
  input  wire [FWD_DEPTH-2:0]       win_wrote,
  input  wire [9*(FWD_DEPTH-1)-1:0] win_slot,

  input  wire                       cfg_flush,
  input  wire [10:0]                cfg_idle_timeout,
  input  wire [10:0]                cfg_active_timeout,
  input  wire [5:0]                 cfg_tick_shift,
  input  wire                       rq_room2,

  output reg                        fwd_read,
  output reg  [8:0]                 fwd_slot,
  output reg                        mrg_wrote,
  output reg  [3:0]                 mrg_bank,
  output reg  [8:0]                 mrg_slot,
  output reg                        mrg_clear,
  output reg                        expire_vld,
  output reg  [255:0]               expire_rec
);

  // pointer, reads through the bank that the event leaves free
  reg [8:0] pointer;
  reg       started;

  wire event_bank = pointer[8] ? in_bank1 : in_bank0;

  // the scanner rests at slot 0 until the first logged event, so that the
  // pointer is known to the reference model
  wire running = started | in_logged;

  assign scan_go = ~rst & running & ~(in_logged & (event_bank == pointer[0]));
  assign scan_slot = pointer;

  always @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else if (in_logged) begin
      started <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      pointer <= 9'd0;
    end else if (scan_go) begin
      pointer <= pointer + 9'd1;
    end
  end

  // slot pipeline
  reg       hsh_read;
  reg [8:0] hsh_slot;
  reg       mem_read;
  reg [8:0] mem_slot;
  reg       rd_read;
  reg [8:0] rd_slot;

  always @(posedge clk) begin
    if (rst) begin
      hsh_read <= 1'b0;
      mem_read <= 1'b0;
      rd_read <= 1'b0;
      fwd_read <= 1'b0;
    end else begin
      hsh_read <= scan_go;
      mem_read <= hsh_read;
      rd_read <= mem_read;
      fwd_read <= rd_read;
    end
  end

  always @(posedge clk) begin
    hsh_slot <= pointer;
    mem_slot <= hsh_slot;
    rd_slot <= mem_slot;
    fwd_slot <= rd_slot;
  end

  // entry, ages and guard from distance 2 on
  reg [127:0] base;

  always @(*) begin
    case ({rd_slot[8], rd_slot[0]})
      2'b00: base = rd_data[127:0];
      2'b01: base = rd_data[255:128];
      2'b10: base = rd_data[383:256];
      default: base = rd_data[511:384];
    endcase
  end

  wire [11:0] age_last = rd_tick - base[33:22];
  wire [11:0] age_first = rd_tick - base[45:34];

  reg     guard_far;
  integer j;

  always @(*) begin
    guard_far = 1'b0;
    for (j = 0; j < FWD_DEPTH - 1; j = j + 1) begin
      guard_far = guard_far | (win_wrote[j] & (win_slot[9*j +: 9] == rd_slot));
    end
  end

  reg [127:0] fwd_entry;
  reg         fwd_idle;
  reg         fwd_active;
  reg         fwd_old;
  reg         fwd_guard;
  reg         fwd_near0;
  reg         fwd_near1;
  wire        entry_clk;

  nel_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (rd_read),
    .test_enable(test_enable),
    .gated_clk  (entry_clk)
  );

  always @(posedge entry_clk) begin
    fwd_entry <= base;
  end

  always @(posedge clk) begin
    fwd_idle <= (cfg_idle_timeout != 11'd0) & (age_last >= {1'b0, cfg_idle_timeout});
    fwd_active <= (cfg_active_timeout != 11'd0) & (age_first >= {1'b0, cfg_active_timeout});
    fwd_old <= age_last[11];
    fwd_guard <= guard_far;
    fwd_near0 <= rd_slot == {1'b0, fwd_index0};
    fwd_near1 <= rd_slot == {1'b1, fwd_index1};
  end

  // decision, after the event of the same slot
  wire guard = fwd_guard | (win_wrote[0] & (win_slot[8] ? fwd_near1 : fwd_near0));
  wire live = fwd_read & ~guard & fwd_entry[127];
  wire overdue = fwd_entry[126];
  wire due = cfg_flush | overdue | fwd_idle | fwd_active;
  wire expire = live & due & rq_room2;
  wire set_overdue = live & ~expire & ~overdue & fwd_old;

  always @(posedge clk) begin
    if (rst) begin
      mrg_wrote <= 1'b0;
      mrg_bank <= 4'd0;
      expire_vld <= 1'b0;
    end else begin
      mrg_wrote <= expire | set_overdue;
      mrg_bank <= {4{expire | set_overdue}} & (4'd1 << {fwd_slot[8], fwd_slot[0]});
      expire_vld <= expire;
    end
  end

  always @(posedge clk) begin
    mrg_slot <= fwd_slot;
    mrg_clear <= expire;
  end

  // expiry record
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

  wire [7:0] reason = cfg_flush ? 8'd5 : ((fwd_idle | overdue) ? 8'd1 : 8'd2);
  wire       record_clk;

  nel_clock_gate u_record_gate (
    .clk        (clk),
    .enable     (fwd_read),
    .test_enable(test_enable),
    .gated_clk  (record_clk)
  );

  always @(posedge record_clk) begin
    expire_rec <= {
      16'd0,
      2'd0, cfg_tick_shift,
      swap16({4'd0, fwd_entry[21:10]}),
      fwd_slot[7:0],
      fwd_slot[8], 6'd0, overdue,
      reason,
      3'd0, fwd_entry[4:0],
      3'd0, fwd_entry[9:5],
      swap16({4'd0, fwd_entry[33:22]}),
      swap16({4'd0, fwd_entry[45:34]}),
      swap32(fwd_entry[77:46]),
      swap32(fwd_entry[109:78]),
      swap16(fwd_entry[125:110]),
      swap32(fwd_time[31:0]),
      swap32(fwd_time[63:32])
    };
  end

endmodule
