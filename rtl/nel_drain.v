module nel_drain (
  input  wire         clk,
  input  wire         rst,

  input  wire [1:0]   read_valid,
  input  wire [3:0]   read_slot,
  input  wire [511:0] read_data,
  output wire         beat_taken,

  output wire         exp_tvalid,
  input  wire         exp_tready,
  output wire [255:0] exp_tdata,
  output wire [31:0]  exp_tkeep,
  output wire         exp_tlast
);

  // beat buffer next to the RAMs, filled in any order and emptied in order
  reg  [255:0] beat_0;
  reg  [255:0] beat_1;
  reg  [255:0] beat_2;
  reg  [255:0] beat_3;
  reg  [3:0]   beat_valid;
  reg  [1:0]   head_slot;

  // message framing
  reg          in_message;
  reg  [10:0]  beats_left;
  reg          exact;
  reg  [31:0]  last_keep;

  // output slice at the east edge
  reg          out_valid;
  reg  [255:0] out_data;
  reg  [31:0]  out_keep;
  reg          out_last;
  reg          skid_valid;
  reg  [255:0] skid_data;
  reg  [31:0]  skid_keep;
  reg          skid_last;

  wire [3:0] fill_even = read_valid[0] ? (4'd1 << read_slot[1:0]) : 4'd0;
  wire [3:0] fill_odd = read_valid[1] ? (4'd1 << read_slot[3:2]) : 4'd0;
  wire [3:0] drain_mask = beat_taken ? (4'd1 << head_slot) : 4'd0;

  assign beat_taken = beat_valid[head_slot] & ~skid_valid;

  always @(posedge clk) begin
    if (rst) begin
      beat_valid <= 4'd0;
      head_slot <= 2'd0;
    end else begin
      beat_valid <= (beat_valid & ~drain_mask) | fill_even | fill_odd;
      if (beat_taken) begin
        head_slot <= head_slot + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (fill_even[0] | fill_odd[0]) begin
      beat_0 <= fill_even[0] ? read_data[255:0] : read_data[511:256];
    end
    if (fill_even[1] | fill_odd[1]) begin
      beat_1 <= fill_even[1] ? read_data[255:0] : read_data[511:256];
    end
    if (fill_even[2] | fill_odd[2]) begin
      beat_2 <= fill_even[2] ? read_data[255:0] : read_data[511:256];
    end
    if (fill_even[3] | fill_odd[3]) begin
      beat_3 <= fill_even[3] ? read_data[255:0] : read_data[511:256];
    end
  end

  wire [255:0] head = head_slot[1] ? (head_slot[0] ? beat_3 : beat_2) : (head_slot[0] ? beat_1 : beat_0);

  // length field of a first beat gives the beat count and the last keep
  // beats_left counts whole 32-byte units and exact marks a full last beat
  wire        first = ~in_message;
  wire [15:0] head_length = {head[23:16], head[31:24]};
  wire        head_exact = head_length[4:0] == 5'd0;
  wire [31:0] head_keep = head_exact ? 32'hffffffff : ~(32'hffffffff << head_length[4:0]);
  wire        head_single = head_length <= 16'd32;
  wire        beat_last = first ? head_single : (exact ? (beats_left == 11'd2) : (beats_left == 11'd1));
  wire [31:0] beat_keep = ~beat_last ? 32'hffffffff : (first ? head_keep : last_keep);

  always @(posedge clk) begin
    if (rst) begin
      in_message <= 1'b0;
      beats_left <= 11'd0;
      exact <= 1'b0;
      last_keep <= 32'hffffffff;
    end else if (beat_taken) begin
      in_message <= ~beat_last;
      if (first) begin
        beats_left <= head_length[15:5];
        exact <= head_exact;
        last_keep <= head_keep;
      end else begin
        beats_left <= beats_left - 11'd1;
      end
    end
  end

  // skid buffer, the only logic that sees exp_tready
  wire out_free = ~out_valid | exp_tready;

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | beat_taken;
      skid_valid <= 1'b0;
    end else if (beat_taken) begin
      skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= head;
      skid_keep <= beat_keep;
      skid_last <= beat_last;
    end
  end

  always @(posedge clk) begin
    if (out_free & skid_valid) begin
      out_data <= skid_data;
    end else if (out_free & beat_taken) begin
      out_data <= head;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      out_keep <= 32'd0;
      out_last <= 1'b0;
    end else if (out_free & skid_valid) begin
      out_keep <= skid_keep;
      out_last <= skid_last;
    end else if (out_free & beat_taken) begin
      out_keep <= beat_keep;
      out_last <= beat_last;
    end
  end

  assign exp_tvalid = out_valid;
  assign exp_tdata = out_data;
  assign exp_tkeep = out_keep;
  assign exp_tlast = out_last;

endmodule
