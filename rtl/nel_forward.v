module nel_forward #(
  parameter FWD_DEPTH = 4
) (
  input  wire                       clk,
  input  wire                       rst,
  input  wire                       test_enable,

  input  wire                       hsh_logged,
  input  wire                       hsh_create,
  input  wire                       hsh_delete,
  input  wire [7:0]                 hsh_index0,
  input  wire [7:0]                 hsh_index1,
  input  wire [11:0]                hsh_tick,
  input  wire [63:0]                hsh_time,
  input  wire [511:0]               rd_data,
  input  wire [79:0]                rd_tag,
  input  wire [79:0]                fwd_tag,

  input  wire [3:0]                 mrg_bank,
  input  wire [8:0]                 mrg_slot,
  input  wire [127:0]               mrg_entry,
  input  wire [3:0]                 scan_bank,
  input  wire [8:0]                 scan_slot,
  input  wire                       scan_clear,
  input  wire                       scan_fwd_read,
  input  wire [8:0]                 scan_fwd_slot,

  output reg  [11:0]                rd_tick,
  output reg                        fwd_logged,
  output reg                        fwd_create,
  output reg                        fwd_delete,
  output reg  [7:0]                 fwd_index0,
  output reg  [7:0]                 fwd_index1,
  output reg  [11:0]                fwd_tick,
  output reg  [63:0]                fwd_time,
  output reg  [127:0]               fwd_entry0,
  output reg  [127:0]               fwd_entry1,
  output reg                        fwd_tag_match0,
  output reg                        fwd_tag_match1,
  output reg                        fwd_create_full0,
  output reg                        fwd_create_full1,
  output reg                        fwd_delete_full0,
  output reg                        fwd_delete_full1,
  output reg                        fwd_older,
  output reg                        fwd_older_near0,
  output reg                        fwd_older_near1,
  output reg                        fwd_near0,
  output reg                        fwd_near1,
  output reg                        fwd_scan_near0,
  output reg                        fwd_scan_near1,
  output reg                        fwd_key_equal,

  output wire [FWD_DEPTH-2:0]       win_wrote,
  output wire [9*(FWD_DEPTH-1)-1:0] win_slot,

  output wire [3:0]                 wr_bank,
  output wire [127:0]               wr_entry,
  output wire [3:0]                 sw_bank,
  output wire                       sw_clear,
  output wire [27:0]                write_row
);

  // window element j holds the update of the event j+2 ahead of the one in the fwd stage
  localparam WINDOW = FWD_DEPTH - 1;
  localparam WRITE_STAGES = FWD_DEPTH - 4;

  // event pipeline
  reg        mem_logged;
  reg        mem_create;
  reg        mem_delete;
  reg [7:0]  mem_index0;
  reg [7:0]  mem_index1;
  reg [11:0] mem_tick;
  reg [63:0] mem_time;
  reg        rd_logged;
  reg        rd_create;
  reg        rd_delete;
  reg [7:0]  rd_index0;
  reg [7:0]  rd_index1;
  reg [63:0] rd_time;

  always @(posedge clk) begin
    if (rst) begin
      mem_logged <= 1'b0;
      rd_logged <= 1'b0;
      fwd_logged <= 1'b0;
    end else begin
      mem_logged <= hsh_logged;
      rd_logged <= mem_logged;
      fwd_logged <= rd_logged;
    end
  end

  always @(posedge clk) begin
    mem_create <= hsh_create;
    mem_delete <= hsh_delete;
    mem_index0 <= hsh_index0;
    mem_index1 <= hsh_index1;
    mem_tick <= hsh_tick;
    mem_time <= hsh_time;
    rd_create <= mem_create;
    rd_delete <= mem_delete;
    rd_index0 <= mem_index0;
    rd_index1 <= mem_index1;
    rd_tick <= mem_tick;
    rd_time <= mem_time;
    fwd_create <= rd_create;
    fwd_delete <= rd_delete;
    fwd_index0 <= rd_index0;
    fwd_index1 <= rd_index1;
    fwd_tick <= rd_tick;
    fwd_time <= rd_time;
  end

  // update window
  wire [128*WINDOW-1:0]     win_entry;
  wire [4*WRITE_STAGES+3:0] win_bank;
  wire [4*WRITE_STAGES+3:0] scan_win_bank;
  wire [WINDOW-2:0]         scan_win_wrote;
  wire [9*(WINDOW-1)-1:0]   scan_win_slot;
  wire [WINDOW-2:0]         scan_win_clear;

  assign win_bank[3:0] = mrg_bank;
  assign win_wrote[0] = |mrg_bank;
  assign win_slot[8:0] = mrg_slot;
  assign win_entry[127:0] = mrg_entry;
  assign scan_win_bank[3:0] = scan_bank;
  assign scan_win_wrote[0] = |scan_bank;
  assign scan_win_slot[8:0] = scan_slot;
  assign scan_win_clear[0] = scan_clear;

  genvar j;
  generate
    for (j = 1; j < WINDOW; j = j + 1) begin : g_window
      reg [8:0]   slot;
      reg [127:0] entry;
      wire        window_clk;

      // the write stages carry a decoded bank so that the macro enables come straight from flops
      if (j <= WRITE_STAGES) begin : g_write
        reg [3:0] bank;

        always @(posedge clk) begin
          if (rst) begin
            bank <= 4'd0;
          end else begin
            bank <= win_bank[4*(j-1) +: 4];
          end
        end

        assign win_bank[4*j +: 4] = bank;
        assign win_wrote[j] = |bank;
      end else begin : g_history
        reg wrote;

        always @(posedge clk) begin
          if (rst) begin
            wrote <= 1'b0;
          end else begin
            wrote <= win_wrote[j-1];
          end
        end

        assign win_wrote[j] = wrote;
      end

      nel_clock_gate u_gate (
        .clk        (clk),
        .enable     (win_wrote[j-1]),
        .test_enable(test_enable),
        .gated_clk  (window_clk)
      );

      always @(posedge window_clk) begin
        slot <= win_slot[9*(j-1) +: 9];
        entry <= win_entry[128*(j-1) +: 128];
      end

      assign win_slot[9*j +: 9] = slot;
      assign win_entry[128*j +: 128] = entry;
    end

    // scanner writes are needed only up to distance FWD_DEPTH at the rd stage
    for (j = 1; j < WINDOW - 1; j = j + 1) begin : g_scan_window
      reg [8:0] slot;
      reg       clear;

      if (j <= WRITE_STAGES) begin : g_write
        reg [3:0] bank;

        always @(posedge clk) begin
          if (rst) begin
            bank <= 4'd0;
          end else begin
            bank <= scan_win_bank[4*(j-1) +: 4];
          end
        end

        assign scan_win_bank[4*j +: 4] = bank;
        assign scan_win_wrote[j] = |bank;
      end else begin : g_history
        reg wrote;

        always @(posedge clk) begin
          if (rst) begin
            wrote <= 1'b0;
          end else begin
            wrote <= scan_win_wrote[j-1];
          end
        end

        assign scan_win_wrote[j] = wrote;
      end

      always @(posedge clk) begin
        slot <= scan_win_slot[9*(j-1) +: 9];
        clear <= scan_win_clear[j-1];
      end

      assign scan_win_slot[9*j +: 9] = slot;
      assign scan_win_clear[j] = clear;
    end
  endgenerate

  // write port
  assign wr_bank = win_bank[4*WRITE_STAGES +: 4];
  assign wr_entry = win_entry[128*WRITE_STAGES +: 128];
  assign sw_bank = scan_win_bank[4*WRITE_STAGES +: 4];
  assign sw_clear = scan_win_clear[WRITE_STAGES];

  // write row of each bank, registered in the last write stage when there is one
  integer b;

  generate
    if (WRITE_STAGES == 0) begin : g_row_direct
      reg [27:0] row;

      always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
          row[7*b +: 7] = mrg_bank[b] ? mrg_slot[7:1] : scan_slot[7:1];
        end
      end

      assign write_row = row;
    end else begin : g_row_register
      reg [27:0] row;

      always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1) begin
          row[7*b +: 7] <= win_bank[4*(WRITE_STAGES-1)+b] ? win_slot[9*(WRITE_STAGES-1)+1 +: 7] : scan_win_slot[9*(WRITE_STAGES-1)+1 +: 7];
        end
      end

      assign write_row = row;
    end
  endgenerate

  // per side select and precompute
  wire [255:0] side_entry;
  wire [1:0]   side_tag_match;
  wire [23:0]  side_age;
  wire [1:0]   side_near;
  wire [1:0]   side_scan_near;

  genvar side;
  generate
    for (side = 0; side < 2; side = side + 1) begin : g_side
      localparam [0:0] SIDE = side;
      wire [7:0] mem_index = side ? mem_index1 : mem_index0;
      wire [7:0] rd_index = side ? rd_index1 : rd_index0;
      wire [7:0] fwd_index = side ? fwd_index1 : fwd_index0;

      // newest update from distance 3 on, selected one stage early
      reg [WINDOW-2:0] pick;
      reg              scan_clear_far;
      reg              scan_set_far;
      reg              seen;
      integer          i;

      always @(*) begin
        seen = 1'b0;
        scan_clear_far = 1'b0;
        scan_set_far = 1'b0;
        for (i = 0; i < WINDOW - 1; i = i + 1) begin
          pick[i] = win_wrote[i] & ~seen & (win_slot[9*i +: 9] == {SIDE, mem_index});
          seen = seen | (win_wrote[i] & (win_slot[9*i +: 9] == {SIDE, mem_index}));
          if (scan_win_wrote[i] & (scan_win_slot[9*i +: 9] == {SIDE, mem_index})) begin
            scan_clear_far = scan_clear_far | scan_win_clear[i];
            scan_set_far = scan_set_far | ~scan_win_clear[i];
          end
        end
      end

      reg [WINDOW-1:1] rd_pick;
      reg              rd_scan_clear;
      reg              rd_scan_set;
      reg              rd_near2;
      reg              rd_scan_near2;

      always @(posedge clk) begin
        rd_pick <= pick;
        rd_scan_clear <= scan_clear_far;
        rd_scan_set <= scan_set_far;
        rd_near2 <= fwd_logged & (fwd_index == mem_index);
        rd_scan_near2 <= scan_fwd_read & (scan_fwd_slot == {SIDE, mem_index});
      end

      // bank and window select, then the update two ahead
      wire [127:0] base = rd_index[0] ? rd_data[(2*side+1)*128 +: 128] : rd_data[(2*side)*128 +: 128];
      reg  [127:0] window_entry;
      integer      k;

      always @(*) begin
        window_entry = 128'd0;
        for (k = 1; k < WINDOW; k = k + 1) begin
          window_entry = window_entry | ({128{rd_pick[k]}} & win_entry[128*k +: 128]);
        end
      end

      wire         near2 = rd_near2 & (mrg_slot[8] == SIDE);
      wire         updated = near2 | (|rd_pick);
      wire [125:0] chosen = near2 ? mrg_entry[125:0] : ((|rd_pick) ? window_entry[125:0] : base[125:0]);
      wire         scan_clear_near = rd_scan_near2 & scan_win_wrote[0] & scan_clear;
      wire         scan_set_near = rd_scan_near2 & scan_win_wrote[0] & ~scan_clear;

      // a scanner write in the window always acts on the stored entry, never on a newer update
      wire valid = updated | (base[127] & ~rd_scan_clear & ~scan_clear_near);
      wire overdue = ~updated & (base[126] | rd_scan_set | scan_set_near);

      assign side_entry[128*side +: 128] = {valid, overdue, chosen};
      assign side_tag_match[side] = chosen[125:46] == rd_tag;
      assign side_age[12*side +: 12] = rd_tick - chosen[33:22];
      assign side_near[side] = fwd_logged & (fwd_index == rd_index);
      assign side_scan_near[side] = scan_fwd_read & (scan_fwd_slot == {SIDE, rd_index});
    end
  endgenerate

  // age of the update just ahead, the entry it writes was last seen at its own tick
  wire [11:0] near_age = rd_tick - fwd_tick;

  always @(posedge clk) begin
    fwd_entry0 <= side_entry[127:0];
    fwd_entry1 <= side_entry[255:128];
    fwd_tag_match0 <= side_tag_match[0];
    fwd_tag_match1 <= side_tag_match[1];
    fwd_create_full0 <= &side_entry[9:5];
    fwd_create_full1 <= &side_entry[137:133];
    fwd_delete_full0 <= &side_entry[4:0];
    fwd_delete_full1 <= &side_entry[132:128];
    fwd_older <= side_age[23:12] > side_age[11:0];
    fwd_older_near0 <= side_age[23:12] > near_age;
    fwd_older_near1 <= near_age > side_age[11:0];
    fwd_near0 <= side_near[0];
    fwd_near1 <= side_near[1];
    fwd_scan_near0 <= side_scan_near[0];
    fwd_scan_near1 <= side_scan_near[1];
    fwd_key_equal <= fwd_tag == rd_tag;
  end

endmodule
