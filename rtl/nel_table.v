module nel_table (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,
  input  wire         in_logged,
  input  wire [7:0]   in_index0,
  input  wire [7:0]   in_index1,
  input  wire         scan_go,
  input  wire [8:0]   scan_slot,
  input  wire [3:0]   wr_bank,
  input  wire [127:0] wr_entry,
  input  wire [3:0]   sw_bank,
  input  wire         sw_clear,
  input  wire [27:0]  write_row,
  output wire [511:0] rd_data
);

  // clear every valid bit while the core reset is held, one row of all four half-1 macros a cycle
  // the clear runs one cycle behind the reset so that it never meets a write still in flight
  reg       clearing;
  reg [6:0] clear_row;

  always @(posedge clk) begin
    clearing <= rst;
  end

  always @(posedge clk) begin
    if (clearing) begin
      clear_row <= clear_row + 7'd1;
    end else begin
      clear_row <= 7'd0;
    end
  end

  genvar side;
  genvar bank;
  generate
    for (side = 0; side < 2; side = side + 1) begin : g_side
      for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
        wire [7:0] event_index = side ? in_index1 : in_index0;
        wire       event_read = in_logged & (event_index[0] == bank);
        wire       scan_read = scan_go & (scan_slot[8] == side) & (scan_slot[0] == bank);

        // read address
        reg       read_enable;
        reg [6:0] read_row;
        reg       read_pending;

        always @(posedge clk) begin
          if (rst) begin
            read_enable <= 1'b0;
            read_pending <= 1'b0;
          end else begin
            read_enable <= event_read | scan_read;
            read_pending <= read_enable;
          end
        end

        always @(posedge clk) begin
          if (event_read) begin
            read_row <= event_index[7:1];
          end else begin
            read_row <= scan_slot[7:1];
          end
        end

        // write decode
        wire event_write = wr_bank[2*side+bank];
        wire scan_write = sw_bank[2*side+bank];

        wire [6:0] row = clearing ? clear_row : write_row[7*(2*side+bank) +: 7];

        // the scanner and the clear touch only the valid and overdue bits of half 1
        wire [63:0] flag_mask = {clearing | sw_clear, ~clearing & ~sw_clear, 62'd0};

        wire [63:0] read_half0;
        wire [63:0] read_half1;

        nel_regfile u_half0 (
          .clk         (clk),
          .read_enable (read_enable),
          .read_row    (read_row),
          .read_data   (read_half0),
          .write_enable(event_write),
          .write_row   (row),
          .write_data  (wr_entry[63:0]),
          .write_mask  ({64{1'b1}})
        );

        nel_regfile u_half1 (
          .clk         (clk),
          .read_enable (read_enable),
          .read_row    (read_row),
          .read_data   (read_half1),
          .write_enable(event_write | scan_write | clearing),
          .write_row   (row),
          .write_data  (event_write ? wr_entry[127:64] : {2'b01, 62'd0}),
          .write_mask  (event_write ? {64{1'b1}} : flag_mask)
        );

        // only the bank that was read loads its data register
        wire        read_clk;
        reg [127:0] read_entry;

        nel_clock_gate u_gate (
          .clk        (clk),
          .enable     (read_pending),
          .test_enable(test_enable),
          .gated_clk  (read_clk)
        );

        always @(posedge read_clk) begin
          read_entry <= {read_half1, read_half0};
        end

        assign rd_data[(2*side+bank)*128 +: 128] = read_entry;
      end
    end
  endgenerate

endmodule
