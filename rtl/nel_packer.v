module nel_packer (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,
  input  wire [31:0]  now_sec,

  input  wire [3:0]   queue_count,
  input  wire [255:0] queue_head0,
  input  wire [255:0] queue_head1,
  output wire [1:0]   queue_take,

  input  wire         cfg_enable,
  input  wire [31:0]  cfg_obs_domain,
  input  wire [7:0]   cfg_max_records,
  input  wire [15:0]  cfg_max_age,
  input  wire [15:0]  cfg_tmpl_msgs,
  input  wire [15:0]  cfg_tmpl_sec,
  input  wire [5:0]   cfg_tmpl_words,
  input  wire [15:0]  cfg_data_set_id,
  output wire [2:0]   tmpl_addr,
  input  wire [255:0] tmpl_data,
  output wire         msg_boundary,
  input  wire         cfg_applied,
  input  wire         commit_pending,

  output wire [1:0]   write_valid,
  output wire [15:0]  write_row,
  output wire [511:0] write_data,
  input  wire [1:0]   write_grant,
  input  wire [1:0]   read_freed,
  output reg  [9:0]   commit_ptr,
  output wire         write_priority,

  output reg          cnt_messages,
  output reg          cnt_templates,
  output reg  [9:0]   spill_level
);

  function [15:0] swap16;
    input [15:0] value;
    begin
      swap16 = {value[7:0], value[15:8]};
    end
  endfunction

  function [31:0] swap32;
    input [31:0] value;
    begin
      swap32 = {value[7:0], value[15:8], value[23:16], value[31:24]};
    end
  endfunction

  function [127:0] message_header;
    input [15:0] length;
    input [31:0] export_time;
    input [31:0] sequence_number;
    input [31:0] domain;
    begin
      message_header = {swap32(domain), swap32(sequence_number), swap32(export_time), swap16(length), 16'h0a00};
    end
  endfunction

  // data message state
  reg         msg_open;
  reg         close_req;
  reg         close_q;
  reg         boundary_q;
  reg  [7:0]  rec_count;
  reg  [8:0]  base_ptr;
  reg  [9:0]  alloc_ptr;
  reg  [7:0]  age_cycles;
  reg  [15:0] age_units;
  reg  [1:0]  freed_q;
  reg  [31:0] seq_total;
  reg  [23:0] seq_upper_one;
  reg  [159:0] carry;
  reg  [95:0] held;
  reg  [15:0] msg_set_id;
  reg  [31:0] msg_domain;
  reg         left_two;
  reg         filled;

  // template state
  reg         tmpl_due;
  reg         time_due;
  reg         enable_q;
  reg  [15:0] msgs_since;
  reg         msgs_reached;
  reg         msgs_close_reaches;
  reg  [31:0] last_sec;
  reg  [31:0] sec_q;
  reg  [34:0] byte_diff;
  reg  [15:0] elapsed_low;
  reg  [15:0] elapsed_high;
  reg         elapsed_borrow;
  reg  [2:0]  time_hold;
  reg         tmpl_busy;
  reg         tmpl_last;
  reg  [2:0]  tmpl_word;
  reg  [2:0]  tmpl_group;
  reg  [2:0]  tmpl_left;
  reg  [8:0]  tmpl_base;
  reg  [9:0]  tmpl_end;
  wire [255:0] tmpl_reg;

  // write queues, four entries per parity
  localparam DEPTH = 4;
  reg  [2:0]  even_count;
  reg  [2:0]  odd_count;
  reg  [1:0]  even_head;
  reg  [1:0]  odd_head;

  // commit waiting for its words
  reg         pend_vld;
  reg         pend_hold;
  reg  [9:0]  pend_end;
  reg  [2:0]  pend_even;
  reg  [2:0]  pend_odd;

  // room in the buffer and in the write queues
  wire        room_one = ~spill_level[9];
  wire        room_two = spill_level <= 10'd510;
  wire [2:0]  tmpl_size = (cfg_tmpl_words <= 6'd4) ? 3'd1 :
                          (cfg_tmpl_words <= 6'd12) ? 3'd2 :
                          (cfg_tmpl_words <= 6'd20) ? 3'd3 :
                          (cfg_tmpl_words <= 6'd28) ? 3'd4 : 3'd5;
  wire [10:0] tmpl_level = {1'b0, spill_level} + {8'd0, tmpl_size};
  wire        tmpl_room = tmpl_level <= 11'd512;
  wire        tmpl_room_close = tmpl_level <= 11'd511;
  wire        tmpl_room_restart = tmpl_level <= 11'd510;

  wire        even_full = even_count == DEPTH;
  wire        odd_full = odd_count == DEPTH;
  wire        x_par = alloc_ptr[0];
  wire        x_two = (x_par ? odd_count : even_count) <= DEPTH - 2;
  wire        room_x = ~(x_par ? odd_full : even_full);
  wire        room_y = ~(x_par ? even_full : odd_full);
  wire        y_two = (x_par ? even_count : odd_count) <= DEPTH - 2;
  wire        room_base = ~(base_ptr[0] ? odd_full : even_full);
  wire        close_room = (base_ptr[0] == x_par) ? x_two : (room_x & room_base);

  wire [8:0]  tmpl_write_ptr = tmpl_base + {6'd0, tmpl_word};
  wire        tmpl_full = tmpl_write_ptr[0] ? odd_full : even_full;

  // a template word on lane 0 leaves lane 1 to the records
  wire        tmpl_lane = tmpl_busy & ~tmpl_full;
  wire        room_x_beside = (tmpl_write_ptr[0] == x_par) ? x_two : room_x;
  wire        room_y_beside = (tmpl_write_ptr[0] == x_par) ? room_y : y_two;

  // template due
  wire        enable_rise = cfg_enable & ~enable_q;
  wire        tmpl_want = tmpl_due | cfg_applied | enable_rise | msgs_reached | time_due;
  wire        tmpl_go = tmpl_want & (cfg_tmpl_words != 6'd0);
  wire        tmpl_go_close = (tmpl_want | msgs_close_reaches) & (cfg_tmpl_words != 6'd0);

  // a waiting commit holds every start until it has applied, since the builder reads the
  // active words until its last word is in the lanes
  wire        commit_hold = commit_pending & ~msg_open;

  wire        tmpl_start_idle = ~msg_open & ~tmpl_busy & ~boundary_q & tmpl_go & tmpl_room & ~commit_hold;

  // a close goes ahead of a template word, which can wait
  wire        close_fire = msg_open & close_req & close_room & room_one;
  wire        tmpl_enq = tmpl_lane & ~close_fire;

  // the cycle of a close starts a due template behind it and takes the next message's
  // first record, which writes no word, unless a commit waits for the boundary
  wire        tmpl_start_close = close_fire & tmpl_go_close & ~tmpl_busy & tmpl_room_close & ~commit_pending;
  wire        tmpl_start = tmpl_start_idle | tmpl_start_close;
  wire        tmpl_done = tmpl_enq & tmpl_last;
  wire [15:0] msgs_since_one = msgs_since + {15'd0, msgs_since != 16'hffff};
  wire        msgs_one_reached = msgs_since_one >= cfg_tmpl_msgs;
  wire [15:0] msgs_since_next = tmpl_start ? 16'd0 : (close_fire ? msgs_since_one : msgs_since);
  wire [15:0] msgs_since_next_one = msgs_since_next + {15'd0, msgs_since_next != 16'hffff};

  // records taken this cycle
  wire        have_one = queue_count != 4'd0;
  wire        have_two = queue_count[3:1] != 3'd0;

  wire        open_phase = msg_open & ~close_req;
  wire        start_phase = ~msg_open & ~boundary_q & ~tmpl_go & ~commit_hold;
  // a close right behind another leaves the next cycle to a waiting template word,
  // which one-record messages would otherwise hold off for as long as records come
  wire        restart = close_fire & have_one & ~commit_pending & ~(close_q & tmpl_busy) &
                        (tmpl_go_close ? (tmpl_start_close & tmpl_room_restart) : room_two);

  wire        open_take_one = open_phase & have_one & room_one & (tmpl_lane ? room_x_beside : room_x);
  wire        open_take_two = open_phase & ~tmpl_lane & have_two & left_two & room_x & room_y & room_two;
  wire        start_take_one = start_phase & have_one & room_one;
  wire        start_take_two = start_phase & have_two & (cfg_max_records[7:1] != 7'd0) & room_two &
                               (tmpl_lane ? room_y_beside : room_y);
  wire        start_one = start_take_one | restart;
  wire        take_one = open_take_one | start_one;
  wire        take_two = open_take_two | start_take_two;

  assign queue_take = {take_two, take_one & ~take_two};

  // words of this cycle
  wire [255:0] record_a = queue_head0;
  wire [255:0] record_b = queue_head1;
  wire [15:0]  msg_length = {3'd0, rec_count, 5'd0} + 16'd20;
  wire [15:0]  set_length = {3'd0, rec_count, 5'd0} + 16'd4;
  wire [255:0] word_x = {record_a[95:0], carry};
  wire [255:0] word_y = {record_b[95:0], record_a[255:96]};
  wire [255:0] word_first = {held, swap16(set_length), swap16(msg_set_id),
                             message_header(msg_length, now_sec, seq_total, msg_domain)};
  wire [255:0] word_last = {96'd0, carry};

  wire         beside_tmpl = tmpl_enq & open_take_one;
  wire         lane0_valid = open_take_one | close_fire | tmpl_enq;
  wire [255:0] lane0_data = close_fire ? word_first : (tmpl_enq ? tmpl_reg : word_x);
  wire [8:0]   lane0_ptr = close_fire ? base_ptr : (tmpl_enq ? tmpl_write_ptr : alloc_ptr[8:0]);
  wire         lane1_valid = take_two | close_fire | beside_tmpl;
  wire [255:0] lane1_data = close_fire ? word_last : (beside_tmpl ? word_x : word_y);
  wire [8:0]   lane1_ptr = (close_fire | beside_tmpl) ? alloc_ptr[8:0] : alloc_ptr[8:0] + 9'd1;

  wire         lane0_even = lane0_valid & ~lane0_ptr[0];
  wire         lane0_odd = lane0_valid & lane0_ptr[0];
  wire         lane1_even = lane1_valid & ~lane1_ptr[0];
  wire         lane1_odd = lane1_valid & lane1_ptr[0];

  wire [2:0]   even_in = {2'b0, lane0_even} + {2'b0, lane1_even};
  wire [2:0]   odd_in = {2'b0, lane0_odd} + {2'b0, lane1_odd};
  wire [2:0]   even_count_next = even_count + even_in - {2'b0, write_grant[0]};
  wire [2:0]   odd_count_next = odd_count + odd_in - {2'b0, write_grant[1]};

  // buffer words reserved this cycle
  // the sums come from registers and are only selected by the decision
  wire [1:0]   take_words = {take_two, take_one & ~take_two};
  wire [8:0]   seq_low = {1'b0, seq_total[7:0]} + {1'b0, rec_count};
  wire         seq_carry = seq_low[8];
  wire [31:0]  seq_close = {seq_carry ? seq_upper_one : seq_total[31:8], seq_low[7:0]};
  wire [9:0]   alloc_one = alloc_ptr + 10'd1;
  wire [9:0]   alloc_two = alloc_ptr + 10'd2;
  wire [9:0]   alloc_tmpl = alloc_ptr + {7'd0, tmpl_size};
  wire [9:0]   alloc_tmpl_one = alloc_tmpl + 10'd1;
  wire [9:0]   alloc_tmpl_two = alloc_tmpl + 10'd2;
  wire         reserve_two = take_two | restart;
  wire         reserve_one = close_fire | take_one;
  wire [9:0]   alloc_close_tmpl = restart ? alloc_tmpl_two : alloc_tmpl_one;
  wire [9:0]   alloc_next = tmpl_start ? (close_fire ? alloc_close_tmpl : alloc_tmpl) :
                            (reserve_two ? alloc_two : (reserve_one ? alloc_one : alloc_ptr));

  wire [9:0]   level_base = spill_level - {8'd0, freed_q};
  wire [9:0]   level_one = level_base + 10'd1;
  wire [9:0]   level_two = level_base + 10'd2;
  wire [9:0]   level_tmpl = level_base + {7'd0, tmpl_size};
  wire [9:0]   level_tmpl_one = level_tmpl + 10'd1;
  wire [9:0]   level_tmpl_two = level_tmpl + 10'd2;
  wire [9:0]   level_close_tmpl = restart ? level_tmpl_two : level_tmpl_one;
  wire [9:0]   level_next = tmpl_start ? (close_fire ? level_close_tmpl : level_tmpl) :
                            (reserve_two ? level_two : (reserve_one ? level_one : level_base));

  wire [8:0]   count_wide = {1'b0, rec_count};
  wire [8:0]   max_wide = {1'b0, cfg_max_records};
  wire [7:0]   count_one = rec_count + 8'd1;
  wire [7:0]   count_two = rec_count + 8'd2;
  wire [7:0]   count_next = start_one ? {6'd0, take_words} : (take_two ? count_two : (take_one ? count_one : rec_count));
  wire         full_now = start_one ? (take_two ? (cfg_max_records == 8'd2) : (cfg_max_records == 8'd1)) :
                          (take_two ? (count_two == cfg_max_records) : (take_one & (count_one == cfg_max_records)));
  wire         two_left = start_one ? (take_two ? (max_wide >= 9'd4) : (max_wide >= 9'd3)) :
                          (take_two ? (count_wide + 9'd4 <= max_wide) :
                          (take_one ? (count_wide + 9'd3 <= max_wide) : (count_wide + 9'd2 <= max_wide)));
  wire         age_hit = (cfg_max_age != 16'd0) & (age_units == cfg_max_age);

  wire         msg_open_next = (msg_open & ~close_fire) | start_one;
  wire         tmpl_busy_next = (tmpl_busy & ~tmpl_done) | tmpl_start;

  // every point with no data message open, or at a close, and with no template word left to read
  wire        close_point = ~tmpl_busy & ((msg_open & close_req) | (~msg_open & boundary_q));

  assign msg_boundary = (~msg_open | close_req) & (~tmpl_busy | tmpl_last);
  assign write_priority = (have_two | close_req | tmpl_busy | pend_vld) & ~filled;
  assign tmpl_addr = tmpl_group;

  // message sequencing
  always @(posedge clk) begin
    if (rst) begin
      msg_open <= 1'b0;
      close_req <= 1'b0;
      close_q <= 1'b0;
      boundary_q <= 1'b1;
      rec_count <= 8'd0;
      base_ptr <= 9'd0;
      alloc_ptr <= 10'd0;
      age_cycles <= 8'd0;
      age_units <= 16'd0;
      seq_total <= 32'd0;
      seq_upper_one <= 24'd1;
      freed_q <= 2'd0;
      spill_level <= 10'd0;
      cnt_messages <= 1'b0;
      cnt_templates <= 1'b0;
      left_two <= 1'b0;
    end else begin
      boundary_q <= ~msg_open_next & ~tmpl_busy_next & ~((close_point | tmpl_done) & (have_one | tmpl_go));
      close_q <= close_fire;
      alloc_ptr <= alloc_next;
      spill_level <= level_next;
      freed_q <= read_freed;
      // a close in the cycle after another ends a message of one record, which cannot
      // carry right after a carry, so this is current at every close that carries
      seq_upper_one <= seq_total[31:8] + 24'd1;
      cnt_messages <= close_fire;
      cnt_templates <= tmpl_start;
      left_two <= two_left;

      if (close_fire) begin
        msg_open <= restart;
        close_req <= restart & full_now;
        rec_count <= restart ? count_next : 8'd0;
        seq_total <= seq_close;
        if (restart) begin
          age_cycles <= 8'd1;
          age_units <= 16'd0;
          base_ptr <= tmpl_start ? alloc_tmpl_one[8:0] : alloc_one[8:0];
        end
      end else if (msg_open | start_take_one) begin
        msg_open <= 1'b1;
        rec_count <= count_next;
        close_req <= close_req | full_now | (msg_open & age_hit);
        if (start_take_one) begin
          age_cycles <= 8'd1;
          age_units <= 16'd0;
          base_ptr <= alloc_ptr[8:0];
        end else begin
          age_cycles <= age_cycles + 8'd1;
          if (age_cycles == 8'd255) begin
            age_units <= age_units + 16'd1;
          end
        end
      end
    end
  end

  // once the buffer is full the writer only gets the room that reads free, and its
  // priority would just hold the reader back, so the reader keeps priority until
  // the level has fallen 16 words below full
  always @(posedge clk) begin
    if (rst) begin
      filled <= 1'b0;
    end else if (spill_level[9]) begin
      filled <= 1'b1;
    end else if (spill_level < 10'd496) begin
      filled <= 1'b0;
    end
  end

  // staging registers
  wire carry_clk;
  wire held_clk;

  nel_clock_gate u_carry_gate (
    .clk        (clk),
    .enable     (take_one),
    .test_enable(test_enable),
    .gated_clk  (carry_clk)
  );

  always @(posedge carry_clk) begin
    if (take_two) begin
      carry <= record_b[255:96];
    end else begin
      carry <= record_a[255:96];
    end
  end

  nel_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (start_one),
    .test_enable(test_enable),
    .gated_clk  (held_clk)
  );

  always @(posedge held_clk) begin
    held <= record_a[95:0];
    msg_set_id <= cfg_data_set_id;
    msg_domain <= cfg_obs_domain;
  end

  // template triggers
  always @(posedge clk) begin
    if (rst) begin
      tmpl_due <= 1'b1;
      time_due <= 1'b0;
      enable_q <= 1'b0;
      msgs_since <= 16'd0;
      msgs_reached <= 1'b0;
      msgs_close_reaches <= 1'b0;
      last_sec <= 32'd0;
      sec_q <= 32'd0;
      byte_diff <= 35'd0;
      elapsed_low <= 16'd0;
      elapsed_high <= 16'd0;
      elapsed_borrow <= 1'b0;
      time_hold <= 3'd0;
    end else begin
      msgs_reached <= (cfg_tmpl_msgs != 16'd0) & ~tmpl_start & (close_fire ? msgs_one_reached : (msgs_since >= cfg_tmpl_msgs));
      msgs_close_reaches <= (cfg_tmpl_msgs != 16'd0) & (msgs_since_next_one >= cfg_tmpl_msgs);
      enable_q <= cfg_enable;
      tmpl_due <= (tmpl_due | cfg_applied | enable_rise) & ~tmpl_start;
      // seconds since the last template, in byte steps over three cycles
      // a template start holds the check off until the pipeline has refilled
      sec_q <= now_sec;
      byte_diff[8:0] <= {1'b0, sec_q[7:0]} - {1'b0, last_sec[7:0]};
      byte_diff[17:9] <= {1'b0, sec_q[15:8]} - {1'b0, last_sec[15:8]};
      byte_diff[26:18] <= {1'b0, sec_q[23:16]} - {1'b0, last_sec[23:16]};
      byte_diff[34:27] <= sec_q[31:24] - last_sec[31:24];
      {elapsed_borrow, elapsed_low} <= {1'b0, byte_diff[16:9], byte_diff[7:0]} - {8'd0, byte_diff[8], 8'd0};
      elapsed_high <= {byte_diff[34:27], byte_diff[25:18]} - {7'd0, byte_diff[26], 7'd0, byte_diff[17]};
      time_hold <= tmpl_start ? 3'd5 : time_hold - {2'd0, time_hold != 3'd0};
      time_due <= ~tmpl_start & (time_hold == 3'd0) & (cfg_tmpl_sec != 16'd0) &
                  ((elapsed_high != {15'd0, elapsed_borrow}) | (elapsed_low >= cfg_tmpl_sec));
      msgs_since <= msgs_since_next;
      if (tmpl_start) begin
        last_sec <= now_sec;
      end
    end
  end

  // template builder
  // one 32-byte word a cycle, the header and the first four template words at the start
  always @(posedge clk) begin
    if (rst) begin
      tmpl_busy <= 1'b0;
      tmpl_last <= 1'b0;
      tmpl_word <= 3'd0;
      tmpl_group <= 3'd0;
      tmpl_left <= 3'd0;
      tmpl_base <= 9'd0;
      tmpl_end <= 10'd0;
    end else if (tmpl_start) begin
      tmpl_busy <= 1'b1;
      tmpl_last <= tmpl_size == 3'd1;
      tmpl_word <= 3'd0;
      tmpl_group <= 3'd1;
      tmpl_left <= tmpl_size - 3'd1;
      tmpl_base <= close_fire ? alloc_one[8:0] : alloc_ptr[8:0];
      tmpl_end <= close_fire ? alloc_tmpl_one : alloc_tmpl;
    end else if (tmpl_enq) begin
      if (tmpl_last) begin
        tmpl_busy <= 1'b0;
        tmpl_last <= 1'b0;
        tmpl_group <= 3'd0;
      end else begin
        tmpl_last <= tmpl_left == 3'd1;
        tmpl_word <= tmpl_word + 3'd1;
        tmpl_group <= tmpl_group + 3'd1;
        tmpl_left <= tmpl_left - 3'd1;
      end
    end
  end

  wire [15:0]  tmpl_length = {8'd0, cfg_tmpl_words, 2'b00} + 16'd16;
  wire [127:0] tmpl_header = message_header(tmpl_length, now_sec, close_fire ? seq_close : seq_total, cfg_obs_domain);
  wire         tmpl_load = tmpl_start | (tmpl_enq & ~tmpl_last);

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_tmpl_lane
      wire        lane_clk;
      reg  [31:0] data;

      nel_clock_gate u_gate (
        .clk        (clk),
        .enable     (tmpl_load),
        .test_enable(test_enable),
        .gated_clk  (lane_clk)
      );

      if (lane < 4) begin : g_header
        always @(posedge lane_clk) begin
          if (tmpl_start) begin
            data <= tmpl_header[32*lane +: 32];
          end else begin
            data <= swap32(tmpl_data[32*lane +: 32]);
          end
        end
      end else begin : g_words
        always @(posedge lane_clk) begin
          data <= swap32(tmpl_data[32*lane +: 32]);
        end
      end

      assign tmpl_reg[32*lane +: 32] = data;
    end
  endgenerate

  // write queues
  wire [1:0] even_tail = even_head + even_count[1:0];
  wire [1:0] odd_tail = odd_head + odd_count[1:0];

  wire [512*DEPTH-1:0] slot_data;
  wire [16*DEPTH-1:0]  slot_row;

  genvar slot;
  generate
    for (slot = 0; slot < 2 * DEPTH; slot = slot + 1) begin : g_write_slot
      wire        odd = slot >= DEPTH;
      wire [1:0]  entry = slot % DEPTH;
      wire        lane0_here = odd ? lane0_odd : lane0_even;
      wire        lane1_here = odd ? lane1_odd : lane1_even;
      wire [1:0]  tail = odd ? odd_tail : even_tail;
      wire        load0 = lane0_here & (tail == entry);
      wire        load1 = lane1_here & ((lane0_here ? tail + 2'd1 : tail) == entry);
      wire        slot_clk;
      reg  [255:0] data;
      reg  [7:0]  row;

      nel_clock_gate u_gate (
        .clk        (clk),
        .enable     (load0 | load1),
        .test_enable(test_enable),
        .gated_clk  (slot_clk)
      );

      always @(posedge slot_clk) begin
        if (load0) begin
          data <= lane0_data;
          row <= lane0_ptr[8:1];
        end else begin
          data <= lane1_data;
          row <= lane1_ptr[8:1];
        end
      end

      assign slot_data[256*slot +: 256] = data;
      assign slot_row[8*slot +: 8] = row;
    end
  endgenerate

  assign write_valid = {odd_count != 3'd0, even_count != 3'd0};
  assign write_data[255:0] = slot_data[256*even_head +: 256];
  assign write_data[511:256] = slot_data[256*DEPTH + 256*odd_head +: 256];
  assign write_row[7:0] = slot_row[8*even_head +: 8];
  assign write_row[15:8] = slot_row[8*DEPTH + 8*odd_head +: 8];

  always @(posedge clk) begin
    if (rst) begin
      even_count <= 3'd0;
      odd_count <= 3'd0;
      even_head <= 2'd0;
      odd_head <= 2'd0;
    end else begin
      even_count <= even_count_next;
      odd_count <= odd_count_next;
      if (write_grant[0]) begin
        even_head <= even_head + 2'd1;
      end
      if (write_grant[1]) begin
        odd_head <= odd_head + 2'd1;
      end
    end
  end

  // commit once the words queued up to the close have reached their RAMs
  // a later close takes over a waiting commit, since its count covers every
  // queued word, and a data close behind an unfinished template holds its
  // count until the last template word is queued
  always @(posedge clk) begin
    if (rst) begin
      pend_vld <= 1'b0;
      pend_hold <= 1'b0;
      pend_end <= 10'd0;
      pend_even <= 3'd0;
      pend_odd <= 3'd0;
      commit_ptr <= 10'd0;
    end else if (close_fire) begin
      pend_vld <= 1'b1;
      pend_hold <= tmpl_busy;
      pend_end <= alloc_one;
      pend_even <= even_count_next;
      pend_odd <= odd_count_next;
    end else if (tmpl_done) begin
      pend_vld <= 1'b1;
      pend_hold <= 1'b0;
      if (~pend_hold) begin
        pend_end <= tmpl_end;
      end
      pend_even <= even_count_next;
      pend_odd <= odd_count_next;
    end else if (pend_vld & ~pend_hold) begin
      if ((pend_even == 3'd0) & (pend_odd == 3'd0)) begin
        pend_vld <= 1'b0;
        commit_ptr <= pend_end;
      end
      if (pend_even != 3'd0) begin
        pend_even <= pend_even - {2'b0, write_grant[0]};
      end
      if (pend_odd != 3'd0) begin
        pend_odd <= pend_odd - {2'b0, write_grant[1]};
      end
    end
  end

endmodule
