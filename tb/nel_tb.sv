`timescale 1ns/1ps

module nel_tb;

  localparam int PASS_LATENCY = 8;
  localparam int RING_LATENCY = 2;
  localparam int CORE_RESET_CYCLES = 160;
  localparam int IDLE_PER_MESSAGE = 2;
  localparam int CLOSE_MARGIN = 16;
  localparam int DROP_WINDOW = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam logic [3:0] NODE = 4'd5;

  localparam logic [15:0] A_CTRL = 16'h000;
  localparam logic [15:0] A_STATUS = 16'h004;
  localparam logic [15:0] A_TICK_SHIFT = 16'h008;
  localparam logic [15:0] A_HASH_SEED = 16'h00C;
  localparam logic [15:0] A_IDLE_TIMEOUT = 16'h010;
  localparam logic [15:0] A_ACTIVE_TIMEOUT = 16'h014;
  localparam logic [15:0] A_OBS_DOMAIN = 16'h018;
  localparam logic [15:0] A_MAX_RECORDS = 16'h01C;
  localparam logic [15:0] A_MAX_AGE = 16'h020;
  localparam logic [15:0] A_TMPL_MSGS = 16'h024;
  localparam logic [15:0] A_TMPL_SEC = 16'h028;
  localparam logic [15:0] A_TMPL_WORDS = 16'h02C;
  localparam logic [15:0] A_DATA_SET_ID = 16'h030;
  localparam logic [15:0] A_TMPL = 16'h100;
  localparam logic [15:0] A_COUNTER = 16'h200;

  localparam int C_EVENTS = 0;
  localparam int C_CREATES = 1;
  localparam int C_DELETES = 2;
  localparam int C_HITS = 3;
  localparam int C_INSERTS = 4;
  localparam int C_EVICTIONS = 5;
  localparam int C_EXPIRIES = 6;
  localparam int C_RECORDS = 7;
  localparam int C_DROPPED = 8;
  localparam int C_MESSAGES = 9;
  localparam int C_TEMPLATES = 10;
  localparam int C_HIGH_WATER = 11;

  localparam int DRIVE_IDLE = 0;
  localparam int DRIVE_CASE = 1;
  localparam int DRIVE_GEN = 2;

  localparam int GEN_THRASH = 0;
  localparam int GEN_MIX = 1;
  localparam int GEN_LIST = 2;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ev_i_vld = 1'b0;
  logic [127:0] ev_i_data = '0;
  logic [63:0]  tb_time = '0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire          ev_o_vld;
  wire  [127:0] ev_o_data;
  wire  [31:0]  ev_o_ticket;
  wire          exp_tvalid;
  logic         exp_tready = 1'b1;
  wire  [255:0] exp_tdata;
  wire  [31:0]  exp_tkeep;
  wire          exp_tlast;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_i_vld = 1'b0;
  logic         ring_i_sop = 1'b0;
  logic [31:0]  ring_i_data = '0;
  wire          ring_o_vld;
  wire          ring_o_sop;
  wire  [31:0]  ring_o_data;

`ifdef NEL_FWD_DEPTH
  nel #(.FWD_DEPTH(`NEL_FWD_DEPTH)) dut (
`else
  nel dut (
`endif
    .clk        (clk),
    .rst_n      (rst_n),
    .ev_i_vld   (ev_i_vld),
    .ev_i_data  (ev_i_data),
    .tb_time    (tb_time),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ev_o_vld   (ev_o_vld),
    .ev_o_data  (ev_o_data),
    .ev_o_ticket(ev_o_ticket),
    .exp_tvalid (exp_tvalid),
    .exp_tready (exp_tready),
    .exp_tdata  (exp_tdata),
    .exp_tkeep  (exp_tkeep),
    .exp_tlast  (exp_tlast),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_i_vld (ring_i_vld),
    .ring_i_sop (ring_i_sop),
    .ring_i_data(ring_i_data),
    .ring_o_vld (ring_o_vld),
    .ring_o_sop (ring_o_sop),
    .ring_o_data(ring_o_data)
  );

  // clocks
  real clk_half = 0.5;
  real ring_half = 2.5;

  initial begin
    real period;
    int ring_ps;
    period = 1.0;
    ring_ps = 5000;
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("ring_ps=%d", ring_ps));
    clk_half = period / 2.0;
    ring_half = ring_ps / 2000.0;
    forever begin
      #(clk_half) clk = ~clk;
    end
  end

  // ring clock starts off phase so that its edges do not line up with clk
  initial begin
    #0.37;
    forever begin
      #(ring_half) ring_clk = ~ring_clk;
    end
  end

  // error log
  int errors = 0;
  bit verbose = 1'b0;
  bit ring_trace = 1'b0;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // pseudo random numbers, independent of the simulator seed
  logic [63:0] prng_state = 64'h2545F4914F6CDD1D;

  function automatic logic [63:0] prng();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 7;
    prng_state ^= prng_state << 17;
    return prng_state;
  endfunction

  function automatic int unsigned prng_below(int unsigned limit);
    logic [63:0] value;
    value = prng();
    return int'(value[47:16] % limit);
  endfunction

  // hash and tick functions
  function automatic logic [7:0] hash_index(logic [47:0] key, bit side, logic [15:0] seed);
    logic [31:0] multiplier;
    logic [31:0] product;
    logic [7:0] hash;
    multiplier = side ? 32'h85EBCA77 : 32'h9E3779B1;
    hash = side ? seed[15:8] : seed[7:0];
    for (int i = 0; i < 48; i++) begin
      if (key[i]) begin
        product = 32'(i + 1) * multiplier;
        hash ^= product[31:24];
      end
    end
    return hash;
  endfunction

  function automatic logic [11:0] tick_of(logic [63:0] time_value, int shift);
    logic [63:0] shifted;
    shifted = time_value >> shift;
    return shifted[11:0];
  endfunction

  function automatic logic [127:0] make_event(logic [1:0] kind, logic [15:0] vrf, logic [31:0] inside_address,
                                              logic [15:0] inside_port, logic [31:0] outside,
                                              logic [15:0] outside_port);
    return {kind, 6'd0, 8'd6, vrf, inside_address, inside_port, outside, outside_port};
  endfunction

  // configuration as the bench wrote it
  logic        cfg_flush;
  int          cfg_tick_shift;
  logic [15:0] cfg_hash_seed;
  int          cfg_idle_timeout;
  int          cfg_active_timeout;
  logic [31:0] cfg_obs_domain;
  int          cfg_max_records;
  int          cfg_max_age;
  int          cfg_tmpl_msgs;
  int          cfg_tmpl_sec;
  int          shadow_tmpl_words;
  int          shadow_tmpl_msgs;
  int          shadow_tmpl_sec;
  int          commit_tmpl_msgs;
  int          commit_tmpl_sec;
  logic [15:0] shadow_data_set_id;
  int          shadow_max_records;
  logic [31:0] shadow_tmpl [32];
  int          active_tmpl_words;
  logic [15:0] active_data_set_id;
  logic [31:0] active_tmpl [32];
  bit          commit_waiting;
  int          commit_tmpl_words;
  logic [15:0] commit_data_set_id;
  int          commit_max_records;
  logic [31:0] commit_tmpl [32];

  function automatic void config_defaults();
    cfg_flush = 1'b0;
    cfg_tick_shift = 28;
    cfg_hash_seed = 16'd0;
    cfg_idle_timeout = 960;
    cfg_active_timeout = 1920;
    cfg_obs_domain = 32'd0;
    cfg_max_records = 46;
    cfg_max_age = 250;
    cfg_tmpl_msgs = 64;
    cfg_tmpl_sec = 0;
    shadow_tmpl_msgs = 64;
    shadow_tmpl_sec = 0;
    commit_tmpl_msgs = 64;
    commit_tmpl_sec = 0;
    shadow_tmpl_words = 0;
    shadow_data_set_id = 16'd256;
    shadow_max_records = 46;
    active_tmpl_words = 0;
    active_data_set_id = 16'd256;
    commit_waiting = 1'b0;
    commit_tmpl_words = 0;
    commit_data_set_id = 16'd256;
    commit_max_records = 46;
    for (int i = 0; i < 32; i++) begin
      shadow_tmpl[i] = 32'd0;
      active_tmpl[i] = 32'd0;
      commit_tmpl[i] = 32'd0;
    end
  endfunction

  // a message can carry the observation domain of before a write for as long as it waits
  // in the spill buffer
  logic [31:0] obs_pending = '0;
  bit          obs_pending_valid = 1'b0;
  logic [31:0] obs_previous = '0;
  int          obs_previous_until = 0;

  function automatic void obs_domain_settled(logic [31:0] value, logic [31:0] other);
    obs_previous = other;
    obs_previous_until = cycle + 2000;
    obs_pending_valid = 1'b0;
    cfg_obs_domain = value;
  endfunction

  // called for every write that the block is expected to accept
  function automatic void config_note(logic [15:0] address, logic [31:0] data);
    case (address)
      A_CTRL: begin
        cfg_flush = data[1];
        if (data[2]) begin
          commit_waiting = 1'b1;
          commit_tmpl_words = shadow_tmpl_words;
          commit_data_set_id = shadow_data_set_id;
          commit_max_records = shadow_max_records;
          commit_tmpl_msgs = shadow_tmpl_msgs;
          commit_tmpl_sec = shadow_tmpl_sec;
          for (int i = 0; i < 32; i++) begin
            commit_tmpl[i] = shadow_tmpl[i];
          end
        end
      end
      A_TICK_SHIFT: cfg_tick_shift = int'(data[5:0]);
      A_HASH_SEED: cfg_hash_seed = data[15:0];
      A_IDLE_TIMEOUT: cfg_idle_timeout = int'(data[10:0]);
      A_ACTIVE_TIMEOUT: cfg_active_timeout = int'(data[10:0]);
      A_OBS_DOMAIN: obs_domain_settled(data, cfg_obs_domain);
      A_MAX_RECORDS: shadow_max_records = int'(data[7:0]);
      A_MAX_AGE: cfg_max_age = int'(data[15:0]);
      A_TMPL_MSGS: shadow_tmpl_msgs = int'(data[15:0]);
      A_TMPL_SEC: shadow_tmpl_sec = int'(data[15:0]);
      A_TMPL_WORDS: shadow_tmpl_words = int'(data[5:0]);
      A_DATA_SET_ID: shadow_data_set_id = data[15:0];
      default: begin
        if (address >= A_TMPL && address < A_TMPL + 16'h80) begin
          shadow_tmpl[address[6:2]] = data;
        end
      end
    endcase
  endfunction

  // the settings in force before and after a commit, as far as the stream can tell
  function automatic void commit_seen();
    commit_waiting = 1'b0;
    active_tmpl_words = commit_tmpl_words;
    active_data_set_id = commit_data_set_id;
    cfg_max_records = commit_max_records;
    cfg_tmpl_msgs = commit_tmpl_msgs;
    cfg_tmpl_sec = commit_tmpl_sec;
    for (int i = 0; i < 32; i++) begin
      active_tmpl[i] = commit_tmpl[i];
    end
  endfunction

  // core side stimulus
  logic [199:0] stim_mem [0:32767];
  logic [159:0] ticket_mem [0:32767];
  logic [255:0] record_mem [0:16383];
  logic [291:0] stream_mem [0:16383];
  logic [47:0]  config_mem [0:255];
  logic [47:0]  counter_mem [0:11];
  logic [31:0]  length_mem [0:3];

  int          drive_mode = DRIVE_IDLE;
  int          stim_start = 0;
  int          stim_length = 0;
  int          stim_position = 0;
  bit          time_running = 1'b0;
  logic [63:0] time_step = 64'd4096;
  logic        tready_level = 1'b1;
  int          gen_kind = GEN_THRASH;
  int          gen_rate = 256;
  int          gen_population = 64;
  logic [127:0] gen_list [$];

  function automatic logic [127:0] gen_event();
    logic [63:0] r;
    logic [1:0] kind;
    int unsigned member;
    r = prng();
    case (gen_kind)
      GEN_THRASH: begin
        return make_event(2'b01, r[15:0], r[47:16], 16'd1000, {8'd100, r[63:48], 8'd1}, r[31:16]);
      end
      GEN_MIX: begin
        member = prng_below(gen_population);
        case (r[2:0])
          3'd0, 3'd1, 3'd2, 3'd3: kind = 2'b01;
          3'd4, 3'd5: kind = 2'b10;
          3'd6: kind = 2'b00;
          default: kind = 2'b11;
        endcase
        return make_event(kind, 16'(member % 3), 32'h0A000000 + member, 16'(r[31:16]),
                          32'hC6336400 + 32'(r[5:4]), 16'(r[47:32]));
      end
      default: begin
        return gen_list.pop_front();
      end
    endcase
  endfunction

  task automatic drive_stimulus();
    ev_i_vld = stim_mem[stim_position][196];
    exp_tready = stim_mem[stim_position][197];
    ev_i_data = stim_mem[stim_position][191:64];
    tb_time = stim_mem[stim_position][63:0];
    stim_position++;
    if (stim_position >= stim_length) begin
      drive_mode = DRIVE_IDLE;
    end
  endtask

  always @(negedge clk) begin
    case (drive_mode)
      DRIVE_CASE: begin
        if (cycle < stim_start) begin
          ev_i_vld = 1'b0;
          exp_tready = 1'b1;
        end else begin
          drive_stimulus();
        end
      end
      DRIVE_GEN: begin
        tb_time = tb_time + time_step;
        exp_tready = tready_level;
        if (gen_kind == GEN_LIST) begin
          ev_i_vld = gen_list.size() != 0;
          if (ev_i_vld) begin
            ev_i_data = gen_event();
          end
        end else begin
          ev_i_vld = prng_below(256) < gen_rate;
          if (ev_i_vld) begin
            ev_i_data = gen_event();
          end
        end
      end
      default: begin
        ev_i_vld = 1'b0;
        exp_tready = tready_level;
        if (time_running) begin
          tb_time = tb_time + time_step;
        end
      end
    endcase
  end

  // core side monitor state
  int cycle = 0;
  int first_slot = 0;
  bit reset_history [64];

  typedef struct {
    int           cycle;
    logic [127:0] data;
    logic [63:0]  time_value;
  } passing_event_t;

  passing_event_t passing [$];

  int events_in = 0;
  int events_out = 0;
  int latency_min = 1000;
  int latency_max = -1;

  // expected tickets and records of a case
  bit case_mode = 1'b0;
  int ticket_count = 0;
  int ticket_position = 0;
  int record_count = 0;
  int record_position = 0;
  int stream_count = 0;
  int stream_position = 0;

  // table as seen through the tickets
  typedef struct {
    logic [11:0]  serial;
    logic [11:0]  first;
    logic [11:0]  last;
    logic [79:0]  tag;
    int           creates;
    int           deletes;
    logic [63:0]  open_time;
    int           open_cycle;
    bit           by_eviction;
  } entry_t;

  entry_t      slot_entries [512][$];
  bit          slot_used [512];
  logic [11:0] serial_next = 12'd0;
  int seen_creates = 0;
  int seen_deletes = 0;
  int seen_hits = 0;
  int seen_inserts = 0;
  int seen_evictions = 0;
  int closes_unrecorded = 0;

  // stream as seen
  logic [255:0] message_beats [256];
  int          message_beat_count = 0;
  int          message_length_seen = 0;
  bit          message_is_data = 1'b0;
  logic [31:0] sequence_expected = 32'd0;
  logic [31:0] last_export_time = 32'd0;
  logic [31:0] last_template_time = 32'd0;
  int saturated_records = 0;
  int seq_gaps = 0;
  int data_messages = 0;
  int template_messages = 0;
  int records_seen = 0;
  int expiry_records = 0;
  int eviction_records = 0;
  int messages_since_template = 0;
  int longest_data_run = 0;
  int max_records_seen = 0;
  bit stall_pending = 1'b0;
  logic [255:0] stall_data = '0;
  logic [31:0]  stall_keep = '0;
  logic         stall_last = 1'b0;
  int window_start = -1;
  int window_end = -1;
  int window_records = 0;

  // idle cycles with exp_tready high
  int message_idle = 0;
  int message_idle_cycle = 0;
  int message_idle_beat = 0;
  bit message_template_free = 1'b1;
  int idle_inside = 0;
  int idle_inside_max = 0;
  int idle_between = 0;
  int idle_waiting = 0;
  bit judge_between = 1'b0;
  int evictions_at [32];

  typedef struct {
    int           cycle;
    logic [255:0] bytes;
  } pending_record_t;

  pending_record_t pending_records [$];

  // spill words in use, bounded from above per cycle since the core reset. each word counts from
  // the cycle that made its record, word 0 with record 0 and a template with the last record
  // ahead of it, until its beat is taken
  int          spill_start = 0;
  int          reserve_at [$];
  int          beats_through [$];
  int          beats_taken = 0;
  int          last_record_made = 0;
  int          cycle_of_time [logic [63:0]];
  int          drop_cycles [$];

  function automatic bit reset_at(int index);
    if (index < 0) begin
      return 1'b1;
    end
    return reset_history[index % 64];
  endfunction

  // event captured at the edge ending cycle c must pass when the core is out of reset from
  // its capture to its output register
  function automatic bit must_pass(int c);
    for (int k = c - 2; k <= c + 6; k++) begin
      if (k >= 0 && !reset_history[k % 64]) begin
        return 1'b0;
      end
    end
    return c >= 2;
  endfunction

  function automatic void clear_core_view();
    for (int s = 0; s < 512; s++) begin
      slot_entries[s].delete();
      slot_used[s] = 1'b0;
    end
    serial_next = 12'd0;
    seen_creates = 0;
    seen_deletes = 0;
    seen_hits = 0;
    seen_inserts = 0;
    seen_evictions = 0;
    closes_unrecorded = 0;
    message_beat_count = 0;
    sequence_expected = 32'd0;
    last_export_time = 32'd0;
    last_template_time = 32'd0;
    data_messages = 0;
    template_messages = 0;
    records_seen = 0;
    expiry_records = 0;
    eviction_records = 0;
    messages_since_template = 0;
    stall_pending = 1'b0;
    message_idle = 0;
    message_template_free = 1'b1;
    pending_records.delete();
    events_in = 0;
    events_out = 0;
    spill_start = cycle + 1;
    reserve_at.delete();
    beats_through.delete();
    beats_taken = 0;
    last_record_made = 0;
    cycle_of_time.delete();
    drop_cycles.delete();
  endfunction

  // ticket checks that hold for any traffic
  function automatic void check_ticket(logic [127:0] data, logic [63:0] time_value, int capture_cycle,
                                      logic [31:0] ticket);
    logic [1:0] kind;
    logic [1:0] code;
    bit side;
    logic [7:0] index;
    logic [11:0] serial;
    logic [11:0] tick;
    logic [79:0] tag;
    logic [47:0] key;
    int slot;
    int other;
    entry_t entry;
    kind = data[127:126];
    code = ticket[31:30];
    side = ticket[29];
    index = ticket[28:21];
    serial = ticket[20:9];
    key = data[111:64];
    tag = {data[111:64], data[47:16]};
    tick = tick_of(time_value, cfg_tick_shift);
    if (code == 2'd3) begin
      if (ticket[29:0] != 30'd0) begin
        fail($sformatf("ticket %h: code 3 with nonzero fields", ticket));
      end
      return;
    end
    if (kind != 2'b01 && kind != 2'b10) begin
      fail($sformatf("event of kind %0d was logged (ticket %h)", kind, ticket));
      return;
    end
    if (kind == 2'b01) begin
      seen_creates++;
    end else begin
      seen_deletes++;
    end
    if (index != hash_index(key, side, cfg_hash_seed)) begin
      fail($sformatf("ticket %h: index %h is not the side %0d hash %h of key %h", ticket, index, side,
                     hash_index(key, side, cfg_hash_seed), key));
      return;
    end
    slot = {side, index};
    other = {!side, hash_index(key, !side, cfg_hash_seed)};
    if (code == 2'd0) begin
      seen_hits++;
      if (slot_entries[slot].size() == 0) begin
        fail($sformatf("ticket %h: hit on slot %h that holds no entry", ticket, slot));
        return;
      end
      entry = slot_entries[slot][$];
      if (entry.tag != tag) begin
        fail($sformatf("ticket %h: hit on an entry of another binding %h", ticket, entry.tag));
      end
      if (serial != entry.serial || ticket[8:0] != entry.first[8:0]) begin
        fail($sformatf("ticket %h: hit reports serial %h first %h, entry has %h %h", ticket, serial,
                       ticket[8:0], entry.serial, entry.first[8:0]));
      end
      if ((kind == 2'b01 && entry.creates == 31) || (kind == 2'b10 && entry.deletes == 31)) begin
        fail($sformatf("ticket %h: merged into a count of 31 instead of closing the entry", ticket));
      end
      entry.last = tick;
      if (kind == 2'b01) begin
        entry.creates++;
      end else begin
        entry.deletes++;
      end
      slot_entries[slot][slot_entries[slot].size() - 1] = entry;
      return;
    end
    if (serial != serial_next) begin
      fail($sformatf("ticket %h: new entry serial %h, expected %h", ticket, serial, serial_next));
    end
    if (ticket[8:0] != tick[8:0]) begin
      fail($sformatf("ticket %h: first-seen bits %h, tick of the event %h", ticket, ticket[8:0], tick));
    end
    if (code == 2'd1 && side && !slot_used[other]) begin
      fail($sformatf("ticket %h: inserted on side 1 while side 0 slot %h was never filled", ticket, other));
    end
    if (code == 2'd2 && !slot_used[slot]) begin
      fail($sformatf("ticket %h: closed an entry in slot %h that was never filled", ticket, slot));
    end
    if (code == 2'd2 && slot_entries[slot].size() != 0 && slot_entries[slot][$].tag != tag && !slot_used[other]) begin
      fail($sformatf("ticket %h: eviction while slot %h was never filled", ticket, other));
    end
    seen_inserts++;
    if (code == 2'd2) begin
      seen_evictions++;
    end
    entry.serial = serial;
    entry.first = tick;
    entry.last = tick;
    entry.tag = tag;
    entry.creates = kind == 2'b01 ? 1 : 0;
    entry.deletes = kind == 2'b10 ? 1 : 0;
    entry.open_time = time_value;
    entry.open_cycle = capture_cycle;
    entry.by_eviction = code == 2'd2;
    slot_entries[slot].push_back(entry);
    slot_used[slot] = 1'b1;
    serial_next = serial_next + 12'd1;
  endfunction

  // record checks that hold for any traffic
  function automatic void check_record(logic [255:0] record);
    logic [7:0] b [32];
    logic [7:0] reason;
    logic [7:0] flags;
    int slot;
    int found;
    logic [11:0] serial;
    logic [11:0] first;
    logic [11:0] last;
    logic [79:0] tag;
    logic [63:0] close_time;
    logic [11:0] close_tick;
    logic [11:0] idle_age;
    logic [11:0] active_age;
    bit idle_due;
    entry_t entry;
    for (int i = 0; i < 32; i++) begin
      b[i] = record[8*i +: 8];
    end
    close_time = {b[0], b[1], b[2], b[3], b[4], b[5], b[6], b[7]};
    tag = {b[8], b[9], b[10], b[11], b[12], b[13], b[14], b[15], b[16], b[17]};
    first = {b[18][3:0], b[19]};
    last = {b[20][3:0], b[21]};
    reason = b[24];
    flags = b[25];
    serial = {b[27][3:0], b[28]};
    slot = {flags[7], b[26]};
    if (reason < 1 || reason > 5) begin
      fail($sformatf("record %h: close reason %0d", record, reason));
    end
    if (flags[6:1] != 0 || b[18][7:4] != 0 || b[20][7:4] != 0 || b[27][7:4] != 0 || b[30] != 0 || b[31] != 0) begin
      fail($sformatf("record %h: reserved bits set", record));
    end
    if (b[22] > 31 || b[23] > 31) begin
      fail($sformatf("record %h: count above 31", record));
    end
    if (int'(b[29]) != cfg_tick_shift) begin
      fail($sformatf("record %h: tick shift %0d, configured %0d", record, b[29], cfg_tick_shift));
    end
    if (flags[0]) begin
      saturated_records++;
    end
    if (reason == 3 || reason == 4) begin
      eviction_records++;
    end else begin
      expiry_records++;
    end
    found = -1;
    for (int i = 0; i < slot_entries[slot].size(); i++) begin
      if (slot_entries[slot][i].serial == serial) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("record %h: no entry with serial %h was opened in slot %h", record, serial, slot));
      return;
    end
    entry = slot_entries[slot][found];
    if (entry.tag != tag || entry.first != first || entry.last != last) begin
      fail($sformatf("record %h: tag, first or last differs from the tickets (%h %h %h)", record, entry.tag,
                     entry.first, entry.last));
    end
    if (int'(b[22]) != entry.creates || int'(b[23]) != entry.deletes) begin
      fail($sformatf("record %h: counts %0d %0d, tickets give %0d %0d", record, b[22], b[23], entry.creates,
                     entry.deletes));
    end
    if (reason == 3 || reason == 4) begin
      if (found + 1 >= slot_entries[slot].size() || !slot_entries[slot][found + 1].by_eviction) begin
        fail($sformatf("record %h: closed by eviction but no event replaced it", record));
      end else begin
        if (slot_entries[slot][found + 1].open_time != close_time) begin
          fail($sformatf("record %h: close time differs from the replacing event %h", record,
                         slot_entries[slot][found + 1].open_time));
        end
        if (reason == 4 && slot_entries[slot][found + 1].tag != tag) begin
          fail($sformatf("record %h: count close replaced by another binding", record));
        end
        if (reason == 3 && flags[0] == 1'b0 && slot_entries[slot][found + 1].tag == tag
            && entry.creates < 31 && entry.deletes < 31) begin
          fail($sformatf("record %h: evicted by an event of its own binding", record));
        end
      end
    end else begin
      if (found + 1 < slot_entries[slot].size() && slot_entries[slot][found + 1].by_eviction) begin
        fail($sformatf("record %h: expired, but the slot was taken by eviction", record));
      end
      close_tick = tick_of(close_time, cfg_tick_shift);
      idle_age = close_tick - last;
      active_age = close_tick - first;
      idle_due = cfg_idle_timeout != 0 && int'(idle_age) >= cfg_idle_timeout;
      if (reason == 1 && !flags[0] && !idle_due) begin
        fail($sformatf("record %h: idle close at age %0d below %0d", record, idle_age, cfg_idle_timeout));
      end
      if (reason == 2 && (idle_due || int'(active_age) < cfg_active_timeout || flags[0])) begin
        fail($sformatf("record %h: active close at ages %0d %0d", record, idle_age, active_age));
      end
    end
    closes_unrecorded += found;
    for (int i = 0; i < found; i++) begin
      drop_cycles.push_back(slot_entries[slot][i + 1].open_cycle);
    end
    for (int i = 0; i <= found; i++) begin
      void'(slot_entries[slot].pop_front());
    end
  endfunction

  function automatic logic [7:0] message_byte(int position);
    return message_beats[position / 32][8 * (position % 32) +: 8];
  endfunction

  function automatic void finish_message(int now_cycle);
    int length;
    logic [15:0] version;
    logic [15:0] header_length;
    logic [31:0] export_time;
    logic [31:0] sequence_number;
    logic [31:0] domain;
    logic [15:0] set_id;
    logic [15:0] set_length;
    logic [255:0] record;
    int count;
    int made;
    bit template_found;
    version = {message_byte(0), message_byte(1)};
    header_length = {message_byte(2), message_byte(3)};
    export_time = {message_byte(4), message_byte(5), message_byte(6), message_byte(7)};
    sequence_number = {message_byte(8), message_byte(9), message_byte(10), message_byte(11)};
    domain = {message_byte(12), message_byte(13), message_byte(14), message_byte(15)};
    set_id = {message_byte(16), message_byte(17)};
    set_length = {message_byte(18), message_byte(19)};
    length = int'(header_length);
    if (version != 16'h000a) begin
      fail($sformatf("message version %h", version));
    end
    if (length != message_length_seen) begin
      fail($sformatf("message length field %0d, %0d bytes on the stream", length, message_length_seen));
    end
    if (domain != cfg_obs_domain && !(obs_pending_valid && domain == obs_pending)
        && !(now_cycle < obs_previous_until && domain == obs_previous)) begin
      fail($sformatf("observation domain %h, configured %h", domain, cfg_obs_domain));
    end
    if (export_time < last_export_time || export_time > tb_time[63:32]) begin
      fail($sformatf("export time %h out of order (previous %h, now %h)", export_time, last_export_time,
                     tb_time[63:32]));
    end
    last_export_time = export_time;
    if (verbose) begin
      $display("%0.1f ns: %s message, %0d bytes, sequence %0d, time %h, domain %h", $realtime,
               message_is_data ? "data" : "template", length, sequence_number, export_time, domain);
    end
    if (sequence_number != sequence_expected) begin
      seq_gaps++;
      fail($sformatf("sequence number %0d, expected %0d", sequence_number, sequence_expected));
      sequence_expected = sequence_number;
    end
    if (message_is_data) begin
      count = (length - 20) / 32;
      if (set_length != 16'(length - 16)) begin
        fail($sformatf("data set length %0d in a message of %0d bytes", set_length, length));
      end
      if (count < 1 || count > 255 || count > records_limit(set_id)) begin
        fail($sformatf("data message with %0d records and set id %h, limit %0d", count, set_id,
                       records_limit(set_id)));
      end
      if (!commit_waiting && active_tmpl_words != 0 && cfg_tmpl_msgs != 0
          && messages_since_template >= cfg_tmpl_msgs && cfg_tmpl_sec == 0) begin
        fail($sformatf("%0d data messages without a template", messages_since_template + 1));
      end
      if (!commit_waiting && active_tmpl_words != 0 && cfg_tmpl_sec != 0
          && export_time - last_template_time > 32'(cfg_tmpl_sec + 1)) begin
        fail($sformatf("data message at %0d s, last template at %0d s", export_time, last_template_time));
      end
      messages_since_template++;
      if (messages_since_template > longest_data_run) begin
        longest_data_run = messages_since_template;
      end
      data_messages++;
      if (count > max_records_seen) begin
        max_records_seen = count;
      end
      for (int k = 0; k < count; k++) begin
        for (int i = 0; i < 32; i++) begin
          record[8 * i +: 8] = message_byte(20 + 32 * k + i);
        end
        if (case_mode) begin
          if (record_position >= record_count) begin
            fail($sformatf("record %0d beyond the %0d expected: %h", record_position, record_count, record));
          end else if (record != record_mem[record_position]) begin
            fail($sformatf("record %0d is %h, expected %h", record_position, record,
                           record_mem[record_position]));
          end
          record_position++;
        end
        records_seen++;
        pending_records.push_back('{now_cycle, record});
        made = made_index(record);
        reserve_at[made] += k == 0 ? 2 : 1;
        if (made > last_record_made) begin
          last_record_made = made;
        end
      end
      sequence_expected = sequence_expected + 32'(count);
    end else begin
      template_found = 1'b0;
      if (commit_waiting && template_equals(commit_tmpl, commit_tmpl_words, length)) begin
        commit_seen();
        template_found = 1'b1;
      end else if (template_equals(active_tmpl, active_tmpl_words, length)) begin
        template_found = 1'b1;
      end
      if (!template_found) begin
        fail($sformatf("message of %0d bytes (set id %h) is neither data nor a template in force", length, set_id));
      end
      messages_since_template = 0;
      last_template_time = export_time;
      template_messages++;
      reserve_at[last_record_made] += message_beat_count;
    end
  endfunction

  // the earliest cycle since the reset with the close time of a record
  function automatic int made_index(logic [255:0] record);
    logic [63:0] close_time;
    int made;
    for (int i = 0; i < 8; i++) begin
      close_time[63 - 8 * i -: 8] = record[8 * i +: 8];
    end
    made = cycle_of_time.exists(close_time) ? cycle_of_time[close_time] - spill_start : 0;
    if (made < 0) begin
      return 0;
    end
    return made < reserve_at.size() ? made : reserve_at.size() - 1;
  endfunction

  function automatic int max_records_allowed();
    if (commit_waiting && commit_max_records > cfg_max_records) begin
      return commit_max_records;
    end
    return cfg_max_records;
  endfunction

  // a data message lies between two boundaries, and its set id tells which limit applies
  function automatic int records_limit(logic [15:0] set_id);
    int limit;
    limit = 0;
    if (set_id == active_data_set_id) begin
      limit = cfg_max_records;
    end
    if (commit_waiting && set_id == commit_data_set_id && commit_max_records > limit) begin
      limit = commit_max_records;
    end
    return limit;
  endfunction

  function automatic bit template_equals(logic [31:0] words [32], int word_count, int length);
    if (word_count == 0 || length != 16 + 4 * word_count) begin
      return 1'b0;
    end
    for (int j = 0; j < word_count; j++) begin
      if ({message_byte(16 + 4 * j), message_byte(17 + 4 * j), message_byte(18 + 4 * j),
           message_byte(19 + 4 * j)} != words[j]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit looks_like_data(logic [255:0] beat);
    logic [15:0] length;
    logic [15:0] set_id;
    length = {beat[23:16], beat[31:24]};
    set_id = {beat[135:128], beat[143:136]};
    if (length < 52 || (length - 20) % 32 != 0) begin
      return 1'b0;
    end
    return set_id == active_data_set_id || (commit_waiting && set_id == commit_data_set_id);
  endfunction

  function automatic bit keep_is_prefix(logic [31:0] keep, output int count);
    count = 0;
    while (count < 32 && keep[count]) begin
      count++;
    end
    for (int i = count; i < 32; i++) begin
      if (keep[i]) begin
        return 1'b0;
      end
    end
    return count != 0;
  endfunction

  // the limit of 2 idle cycles a message is the testbench's own, not a specified bound, and holds
  // only without templates and for messages of at least 4 records
  function automatic bit idle_bound_applies();
    if (active_tmpl_words != 0 || (commit_waiting && commit_tmpl_words != 0)) begin
      return 1'b0;
    end
    return cfg_max_records >= 4 && (!commit_waiting || commit_max_records >= 4);
  endfunction

  // a closed message must wait once more eviction records have been made than the open message,
  // the record queue and the queue input can hold beside the records already exported
  function automatic bit closed_message_waiting(int now_cycle);
    if (now_cycle < CLOSE_MARGIN) begin
      return 1'b0;
    end
    return evictions_at[(now_cycle - CLOSE_MARGIN) % 32] - records_seen >= max_records_allowed() + 9;
  endfunction

  function automatic void note_idle(int now_cycle);
    if (message_beat_count != 0) begin
      idle_inside++;
    end else begin
      idle_between++;
      if (!judge_between || !closed_message_waiting(now_cycle)) begin
        return;
      end
      idle_waiting++;
    end
    if (message_idle == 0) begin
      message_idle_cycle = now_cycle;
      message_idle_beat = message_beat_count;
    end
    message_idle++;
  endfunction

  function automatic void check_message_idle(int now_cycle);
    if (message_idle > idle_inside_max) begin
      idle_inside_max = message_idle;
    end
    if (message_template_free && message_idle > IDLE_PER_MESSAGE) begin
      fail($sformatf("export: %0d idle cycles on the message ending at cycle %0d, from cycle %0d after %0d beats",
                     message_idle, now_cycle, message_idle_cycle, message_idle_beat));
    end
    message_idle = 0;
    message_template_free = 1'b1;
  endfunction

  function automatic void take_beat(int now_cycle);
    int keep_count;
    logic [291:0] expected;
    if (stream_count != 0) begin
      expected = {3'b000, exp_tlast, exp_tkeep, exp_tdata};
      if (stream_position >= stream_count) begin
        fail($sformatf("beat %0d beyond the %0d expected", stream_position, stream_count));
      end else if (expected != stream_mem[stream_position]) begin
        fail($sformatf("beat %0d is last %b keep %h data %h, expected %h", stream_position, exp_tlast, exp_tkeep,
                       exp_tdata, stream_mem[stream_position]));
      end
      stream_position++;
    end
    if (message_beat_count >= 256) begin
      fail("message longer than 256 beats");
      message_beat_count = 0;
    end
    if (message_beat_count == 0) begin
      message_is_data = looks_like_data(exp_tdata);
      message_length_seen = 0;
    end
    message_beats[message_beat_count] = exp_tdata;
    message_beat_count++;
    if (message_is_data && message_beat_count > 1 && now_cycle >= window_start && now_cycle < window_end) begin
      window_records++;
    end
    if (!exp_tlast) begin
      if (exp_tkeep != 32'hFFFFFFFF) begin
        fail($sformatf("tkeep %h on a beat that is not the last", exp_tkeep));
      end
      message_length_seen += 32;
      return;
    end
    if (!keep_is_prefix(exp_tkeep, keep_count)) begin
      fail($sformatf("last beat tkeep %h is not a run of low bytes", exp_tkeep));
    end
    for (int i = keep_count; i < 32; i++) begin
      if (exp_tdata[8 * i +: 8] != 8'd0) begin
        fail($sformatf("byte %0d beyond the message length is %h", i, exp_tdata[8 * i +: 8]));
        break;
      end
    end
    message_length_seen += keep_count;
    finish_message(now_cycle);
    check_message_idle(now_cycle);
    message_beat_count = 0;
  endfunction

  // core side monitor
  always @(posedge clk) begin
    int c;
    bit out_reset;
    int match;
    passing_event_t item;
    c = cycle;
    reset_history[c % 64] = rst_n;
    out_reset = c >= 3 && !reset_history[(c - 3) % 64];
    if (c >= 3 && reset_history[(c - 2) % 64] && !reset_history[(c - 3) % 64]) begin
      first_slot = c;
    end

    // nothing leaves a core in reset
    if (out_reset) begin
      if (ev_o_vld) begin
        fail("ev_o_vld high while the core is in reset");
      end
      if (exp_tvalid) begin
        fail("exp_tvalid high while the core is in reset");
      end
      while (pending_records.size() != 0) begin
        check_record(pending_records.pop_front().bytes);
      end
      clear_core_view();
    end

    // records are checked once the tickets of their time have passed
    while (pending_records.size() != 0 && pending_records[0].cycle + 16 <= c) begin
      check_record(pending_records.pop_front().bytes);
    end

    // pass-through
    if (c >= 3 && !out_reset && ev_o_vld) begin
      match = -1;
      for (int i = 0; i < passing.size() && i < 24; i++) begin
        if (passing[i].data == ev_o_data && passing[i].cycle <= c - 1) begin
          match = i;
          break;
        end
      end
      if (match < 0) begin
        fail($sformatf("ev_o carries %h, which no pending event matches", ev_o_data));
      end else begin
        for (int i = 0; i < match; i++) begin
          item = passing.pop_front();
          if (must_pass(item.cycle)) begin
            fail($sformatf("event of cycle %0d lost: %h", item.cycle, item.data));
          end
        end
        item = passing.pop_front();
        if (c - item.cycle - 1 < latency_min) begin
          latency_min = c - item.cycle - 1;
        end
        if (c - item.cycle - 1 > latency_max) begin
          latency_max = c - item.cycle - 1;
        end
        if (c - item.cycle - 1 != PASS_LATENCY) begin
          fail($sformatf("pass-through latency %0d cycles", c - item.cycle - 1));
        end
        events_out++;
        if (case_mode) begin
          if (ticket_position >= ticket_count) begin
            fail($sformatf("ticket %0d beyond the %0d expected", ticket_position, ticket_count));
          end else if ({ev_o_data, ev_o_ticket} != ticket_mem[ticket_position]) begin
            fail($sformatf("ticket %0d: event %h ticket %h, expected %h", ticket_position, ev_o_data, ev_o_ticket,
                           ticket_mem[ticket_position]));
          end
          ticket_position++;
        end
        check_ticket(item.data, item.time_value, item.cycle, ev_o_ticket);
      end
    end
    while (passing.size() != 0 && passing[0].cycle < c - PASS_LATENCY - 12) begin
      item = passing.pop_front();
      if (must_pass(item.cycle)) begin
        fail($sformatf("event of cycle %0d never left: %h", item.cycle, item.data));
      end
    end

    // export stream
    if (c >= 3 && !out_reset) begin
      if (stall_pending && !reset_at(c - 4)) begin
        stall_pending = 1'b0;
      end
      if (stall_pending) begin
        if (!exp_tvalid || exp_tdata != stall_data || exp_tkeep != stall_keep || exp_tlast != stall_last) begin
          fail("export beat changed or withdrawn while exp_tready was low");
        end
      end
      if (!idle_bound_applies()) begin
        message_template_free = 1'b0;
      end
      if (!cycle_of_time.exists(tb_time)) begin
        cycle_of_time[tb_time] = c;
      end
      reserve_at.push_back(0);
      if (exp_tready && !exp_tvalid) begin
        note_idle(c);
      end
      if (exp_tvalid && exp_tready) begin
        beats_taken++;
        take_beat(c);
      end
      beats_through.push_back(beats_taken);
      stall_pending = exp_tvalid && !exp_tready;
      stall_data = exp_tdata;
      stall_keep = exp_tkeep;
      stall_last = exp_tlast;
    end

    evictions_at[c % 32] = seen_evictions;

    // events taken at this edge
    if (ev_i_vld && c >= 2 && reset_history[(c - 2) % 64]) begin
      passing.push_back('{c, ev_i_data, tb_time});
      events_in++;
    end
    cycle = c + 1;
  end

  // ring side monitor
  int ring_cycle = 0;
  logic [33:0] ring_in_history [64];
  bit ring_reset_history [64];
  bit checker_numbered = 1'b0;
  logic [3:0] checker_number = 4'd0;
  logic [1:0] checker_status = 2'd0;
  int checker_action = 0;
  int ring_retries = 0;
  bit ring_out_header = 1'b0;

  function automatic bit ring_reset_at(int index);
    if (index < 0) begin
      return 1'b0;
    end
    return !ring_reset_history[index % 64];
  endfunction

  always @(posedge ring_clk) begin
    int r;
    int i;
    logic [33:0] word;
    logic [33:0] previous_word;
    logic [33:0] after;
    logic [33:0] seen;
    bit clean;
    r = ring_cycle;
    ring_in_history[r % 64] = {ring_i_vld, ring_i_sop, ring_i_data};
    ring_reset_history[r % 64] = ring_rst_n;
    seen = {ring_o_vld, ring_o_sop, ring_o_data};
    if (ring_trace) begin
      $display("%0.1f ns ring %0d: reset %b in %h out %h", $realtime, r, ring_rst_n, ring_in_history[r % 64], seen);
    end
    if (r >= 3 && ring_reset_at(r - 3) && ring_o_vld) begin
      fail("ring_o_vld high while the ring node is in reset");
    end
    if (r >= 3 && ring_o_vld && !ring_o_sop && !ring_out_header) begin
      fail($sformatf("data word %h left the node without a header ahead of it", ring_o_data));
    end
    ring_out_header = ring_o_vld && ring_o_sop;
    // a word is judged only when the node was out of reset from its capture to its output,
    // and a data word also when its header was captured
    i = r - RING_LATENCY;
    clean = i >= 4 && !ring_reset_at(i - 2) && !ring_reset_at(i - 1);
    if (i >= 4 && ring_reset_at(i - 1)) begin
      checker_numbered = 1'b0;
    end
    if (clean) begin
      word = ring_in_history[i % 64];
      previous_word = ring_in_history[(i - 1) % 64];
      if (!word[32] && ring_reset_at(i - 3)) begin
        word = '0;
        seen = '0;
      end
      after = ring_in_history[(i + 1) % 64];
      if (!word[33]) begin
        if (seen[33]) begin
          fail($sformatf("ring word %h out of an idle cycle", seen));
        end
      end else if (word[32]) begin
        if (!(after[33] && !after[32])) begin
          if (seen[33]) begin
            fail($sformatf("header %h without data came out as %h", word[31:0], seen));
          end
          checker_action = 0;
        end else if (word[27:26] == 2'd3) begin
          checker_action = 1;
          if (seen != word) begin
            fail($sformatf("enumeration header %h came out as %h", word[31:0], seen));
          end
        end else if (word[27:26] != 2'd2 && checker_numbered && word[31:28] == checker_number) begin
          checker_action = 2;
          checker_status = seen[25:24];
          if (!seen[33] || !seen[32] || seen[31:28] != word[31:28] || seen[27:26] != 2'd2 || seen[23:0] != word[23:0]
              || seen[25:24] > 2'd1) begin
            fail($sformatf("request %h answered by %h", word[31:0], seen));
          end
          if (seen[25:24] == 2'd1) begin
            ring_retries++;
          end
        end else begin
          checker_action = 3;
          if (seen != word) begin
            fail($sformatf("header %h not forwarded unchanged: %h", word[31:0], seen));
          end
        end
      end else begin
        if (!(previous_word[33] && previous_word[32])) begin
          if (seen[33]) begin
            fail($sformatf("orphan data word %h came out as %h", word[31:0], seen));
          end
        end else if (checker_action == 1) begin
          if (seen != {2'b10, word[31:0] + 32'd1}) begin
            fail($sformatf("enumeration data %h came out as %h", word[31:0], seen));
          end
          checker_numbered = 1'b1;
          checker_number = word[3:0];
        end else if (checker_action == 2) begin
          if (!seen[33] || seen[32]) begin
            fail($sformatf("response without its data word: %h", seen));
          end else if ((checker_status != 2'd0 || previous_word[27:26] == 2'd1) && seen[31:0] != 32'd0) begin
            fail($sformatf("response data %h to a write or retry", seen[31:0]));
          end
        end else if (checker_action == 3) begin
          if (seen != word) begin
            fail($sformatf("data word %h not forwarded unchanged: %h", word[31:0], seen));
          end
        end
      end
    end else begin
      checker_action = 0;
    end
    ring_cycle = r + 1;
  end

  // ring master
  logic [7:0] ring_tag = 8'd0;
  int ring_node_latency = RING_LATENCY;

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_i_vld = 1'b0;
      ring_i_sop = 1'b0;
      ring_i_data = 32'd0;
    end
  endtask

  // sends one packet and returns what comes back in its place
  task automatic ring_packet(logic [31:0] header, logic [31:0] data, output logic [33:0] reply_header,
                             output logic [33:0] reply_data);
    @(negedge ring_clk);
    ring_i_vld = 1'b1;
    ring_i_sop = 1'b1;
    ring_i_data = header;
    @(negedge ring_clk);
    ring_i_sop = 1'b0;
    ring_i_data = data;
    for (int k = 2; k <= ring_node_latency + 1; k++) begin
      @(negedge ring_clk);
      ring_i_vld = 1'b0;
      ring_i_data = 32'd0;
      if (k == ring_node_latency) begin
        reply_header = {ring_o_vld, ring_o_sop, ring_o_data};
      end
    end
    if (ring_node_latency < 2) begin
      reply_header = '0;
    end
    reply_data = {ring_o_vld, ring_o_sop, ring_o_data};
  endtask

  function automatic logic [31:0] ring_header(logic [1:0] kind, logic [15:0] address);
    ring_tag = ring_tag + 8'd1;
    return {NODE, kind, 2'd0, ring_tag, address};
  endfunction

  task automatic ring_enumerate(logic [31:0] number);
    logic [33:0] seen;
    int latency;
    @(negedge ring_clk);
    ring_i_vld = 1'b1;
    ring_i_sop = 1'b1;
    ring_i_data = {4'd0, 2'd3, 2'd0, 8'hE0, 16'd0};
    @(negedge ring_clk);
    ring_i_sop = 1'b0;
    ring_i_data = number;
    latency = -1;
    for (int k = 2; k <= 8; k++) begin
      @(negedge ring_clk);
      ring_i_vld = 1'b0;
      ring_i_data = 32'd0;
      seen = {ring_o_vld, ring_o_sop, ring_o_data};
      if (latency < 0 && seen[33] && seen[32] && seen[27:26] == 2'd3) begin
        latency = k;
      end
    end
    if (latency != RING_LATENCY) begin
      fail($sformatf("enumeration came back after %0d ring cycles, node latency is %0d", latency, RING_LATENCY));
    end
  endtask

  task automatic ring_access(logic [1:0] kind, logic [15:0] address, logic [31:0] data, output logic [31:0] result,
                             input int tries = 2000);
    logic [33:0] reply_header;
    logic [33:0] reply_data;
    logic [31:0] header;
    header = ring_header(kind, address);
    for (int attempt = 0; attempt < tries; attempt++) begin
      ring_packet(header, data, reply_header, reply_data);
      if (!reply_header[33] || !reply_header[32] || reply_header[27:26] != 2'd2
          || reply_header[23:0] != header[23:0]) begin
        fail($sformatf("no response to %h: got %h", header, reply_header));
        result = 32'd0;
        return;
      end
      if (reply_header[25:24] == 2'd0) begin
        result = reply_data[31:0];
        return;
      end
      if (reply_header[25:24] != 2'd1) begin
        fail($sformatf("request %h answered with status %0d", header, reply_header[25:24]));
        result = 32'd0;
        return;
      end
      ring_idle(attempt % 3);
    end
    fail($sformatf("request %h still retried after %0d attempts", header, tries));
    result = 32'd0;
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    if (address == A_OBS_DOMAIN) begin
      obs_pending = data;
      obs_pending_valid = 1'b1;
    end
    ring_access(2'd1, address, data, ignored);
    config_note(address, data);
  endtask

  task automatic ring_write_refused(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ring_access(2'd1, address, data, ignored);
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] data);
    ring_access(2'd0, address, 32'd0, data);
  endtask

  task automatic ring_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    ring_read(address, data);
    if (data != expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic read_counter(int index, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    ring_read(A_COUNTER + 16'(8 * index), low);
    ring_read(A_COUNTER + 16'(8 * index + 4), high);
    if (high[31:16] != 16'd0) begin
      fail($sformatf("counter %0d high word %h has bits above 47", index, high));
    end
    value = {high[15:0], low};
  endtask

  // waits
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_stream_quiet(int quiet_cycles, int limit);
    int quiet;
    quiet = 0;
    for (int k = 0; k < limit && quiet < quiet_cycles; k++) begin
      @(posedge clk);
      if (exp_tvalid || ev_o_vld || message_beat_count != 0) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (quiet < quiet_cycles) begin
      fail($sformatf("export still busy after %0d cycles", limit));
    end
    core_cycles(20);
  endtask

  // bring-up
  task automatic reset_core(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reset_ring(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic start_up(logic [63:0] start_time, logic [63:0] step);
    @(posedge clk);
    drive_mode = DRIVE_IDLE;
    time_running = 1'b0;
    tready_level = 1'b1;
    tb_time = start_time;
    time_step = step;
    case_mode = 1'b0;
    stream_count = 0;
    fork
      reset_core(CORE_RESET_CYCLES + 40);
      reset_ring(RING_RESET_CYCLES + 2);
    join
    config_defaults();
    core_cycles(4);
    ring_idle(4);
    ring_enumerate({28'd0, NODE});
  endtask

  task automatic check_counters_consistent(string what);
    logic [47:0] value [12];
    for (int k = 0; k < 12; k++) begin
      read_counter(k, value[k]);
    end
    if (value[C_EVENTS] != 48'(events_in)) begin
      fail($sformatf("%s: events counter %0d, %0d events taken", what, value[C_EVENTS], events_in));
    end
    if (value[C_CREATES] != 48'(seen_creates) || value[C_DELETES] != 48'(seen_deletes)) begin
      fail($sformatf("%s: creates/deletes %0d %0d, tickets give %0d %0d", what, value[C_CREATES],
                     value[C_DELETES], seen_creates, seen_deletes));
    end
    if (value[C_HITS] != 48'(seen_hits) || value[C_INSERTS] != 48'(seen_inserts)
        || value[C_EVICTIONS] != 48'(seen_evictions)) begin
      fail($sformatf("%s: hits/inserts/evictions %0d %0d %0d, tickets give %0d %0d %0d", what, value[C_HITS],
                     value[C_INSERTS], value[C_EVICTIONS], seen_hits, seen_inserts, seen_evictions));
    end
    if (value[C_RECORDS] != 48'(records_seen)) begin
      fail($sformatf("%s: records counter %0d, %0d records exported", what, value[C_RECORDS], records_seen));
    end
    if (value[C_EXPIRIES] != 48'(expiry_records)) begin
      fail($sformatf("%s: expiries counter %0d, %0d expiry records exported", what, value[C_EXPIRIES],
                     expiry_records));
    end
    if (value[C_EVICTIONS] + value[C_EXPIRIES] != value[C_RECORDS] + value[C_DROPPED]) begin
      fail($sformatf("%s: evictions %0d + expiries %0d differ from records %0d + dropped %0d", what,
                     value[C_EVICTIONS], value[C_EXPIRIES], value[C_RECORDS], value[C_DROPPED]));
    end
    if (value[C_MESSAGES] != 48'(data_messages) || value[C_TEMPLATES] != 48'(template_messages)) begin
      fail($sformatf("%s: messages/templates %0d %0d, stream shows %0d %0d", what, value[C_MESSAGES],
                     value[C_TEMPLATES], data_messages, template_messages));
    end
    if (value[C_DROPPED] != 0 && value[C_HIGH_WATER] != 48'd512) begin
      fail($sformatf("%s: %0d records dropped with spill high-water %0d", what, value[C_DROPPED],
                     value[C_HIGH_WATER]));
    end
    if (value[C_HIGH_WATER] > 48'd512 || (data_messages != 0 && value[C_HIGH_WATER] == 0)) begin
      fail($sformatf("%s: spill high-water %0d", what, value[C_HIGH_WATER]));
    end
    for (int s = 0; s < 512; s++) begin
      if (slot_entries[s].size() > 1) begin
        closes_unrecorded += slot_entries[s].size() - 1;
        for (int i = 1; i < slot_entries[s].size(); i++) begin
          drop_cycles.push_back(slot_entries[s][i].open_cycle);
        end
      end
    end
    if (48'(closes_unrecorded) != value[C_DROPPED]) begin
      fail($sformatf("%s: %0d closed entries never exported, dropped counter %0d", what, closes_unrecorded,
                     value[C_DROPPED]));
    end
    check_drop_times(what);
  endtask

  // a record may be dropped only while the spill buffer is full, so the bound on the words in
  // use must reach 512 within DROP_WINDOW cycles of the event that closed its entry
  function automatic void check_drop_times(string what);
    int in_use [$];
    int reserved;
    int drop_index;
    int most;
    int with_room;
    int first_cycle;
    int first_most;
    reserved = 0;
    for (int t = 0; t < reserve_at.size(); t++) begin
      reserved += reserve_at[t];
      in_use.push_back(reserved - beats_through[t]);
    end
    with_room = 0;
    foreach (drop_cycles[k]) begin
      most = 0;
      drop_index = drop_cycles[k] - spill_start;
      for (int t = drop_index - DROP_WINDOW; t <= drop_index + DROP_WINDOW; t++) begin
        if (t >= 0 && t < in_use.size() && in_use[t] > most) begin
          most = in_use[t];
        end
      end
      if (most < 512) begin
        if (with_room == 0) begin
          first_cycle = drop_cycles[k];
          first_most = most;
        end
        with_room++;
      end
    end
    if (with_room != 0) begin
      fail($sformatf("%s: %0d of %0d records dropped with room in the spill buffer, first at cycle %0d (%0d words)",
                     what, with_room, drop_cycles.size(), first_cycle, first_most));
    end
  endfunction

  // case runs
  string case_root = "tests/cases";

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic run_case(string name);
    string folder;
    logic [63:0] step;
    logic [47:0] value;
    logic [31:0] ignored;
    int limit;
    folder = {case_root, "/", name, "/"};
    $display("case %s", name);
    if (!file_exists({folder, "lengths.hex"})) begin
      fail($sformatf("case %s is missing", name));
      return;
    end
    $readmemh({folder, "lengths.hex"}, length_mem);
    stim_length = int'(length_mem[0]);
    ticket_count = int'(length_mem[1]);
    record_count = int'(length_mem[2]);
    if (stim_length < 2 || stim_length > 32768 || ticket_count > 32768 || record_count > 16384
        || length_mem[3] > 256) begin
      fail($sformatf("case %s: lengths %h %h %h %h out of range", name, length_mem[0], length_mem[1],
                     length_mem[2], length_mem[3]));
      return;
    end
    $readmemh({folder, "stim.hex"}, stim_mem, 0, stim_length - 1);
    if (length_mem[3] != 0) begin
      $readmemh({folder, "config.hex"}, config_mem, 0, int'(length_mem[3]) - 1);
    end
    if (ticket_count != 0) begin
      $readmemh({folder, "tickets.hex"}, ticket_mem, 0, ticket_count - 1);
    end
    if (record_count != 0) begin
      $readmemh({folder, "records.hex"}, record_mem, 0, record_count - 1);
    end
    $readmemh({folder, "counters.hex"}, counter_mem);
    step = stim_mem[1][63:0] - stim_mem[0][63:0];
    start_up(stim_mem[0][63:0], step);
    stream_count = 0;
    if (file_exists({folder, "stream.hex"})) begin
      for (int k = 0; k < 16384; k++) begin
        stream_mem[k] = '1;
      end
      $readmemh({folder, "stream.hex"}, stream_mem);
      while (stream_count < 16384 && stream_mem[stream_count] != '1) begin
        stream_count++;
      end
    end
    ticket_position = 0;
    record_position = 0;
    stream_position = 0;
    case_mode = 1'b1;
    for (int k = 0; k < int'(length_mem[3]); k++) begin
      ring_write(config_mem[k][47:32], config_mem[k][31:0]);
    end
    ring_read(A_CTRL, ignored);
    stim_position = 0;

    // the cases expect the scanner pointer at 0 in the slot of stimulus line 0, and the
    // pointer advances in every slot from the first one after the core reset
    @(posedge clk);
    stim_start = cycle + 4 + 511 - ((cycle + 4 - first_slot + 511) % 512) + scan_offset;
    drive_mode = DRIVE_CASE;
    time_running = 1'b1;
    time_step = stim_mem[stim_length - 1][63:0] - stim_mem[stim_length - 2][63:0];
    wait (drive_mode == DRIVE_IDLE);
    limit = 2000 + 4 * stim_length;
    for (int k = 0; k < limit; k++) begin
      @(posedge clk);
      if (ticket_position >= ticket_count && record_position >= record_count && stream_position >= stream_count) begin
        break;
      end
    end
    core_cycles(300);
    if (ticket_position != ticket_count) begin
      fail($sformatf("case %s: %0d of %0d tickets seen", name, ticket_position, ticket_count));
    end
    if (record_position != record_count) begin
      fail($sformatf("case %s: %0d of %0d records seen", name, record_position, record_count));
    end
    if (stream_position != stream_count) begin
      fail($sformatf("case %s: %0d of %0d beats seen", name, stream_position, stream_count));
    end
    for (int k = 0; k < 12; k++) begin
      read_counter(k, value);
      if (value != counter_mem[k] && !(k == C_HIGH_WATER && counter_mem[k] == 48'd0)) begin
        fail($sformatf("case %s: counter %0d reads %0d, expected %0d", name, k, value, counter_mem[k]));
      end
    end
    case_mode = 1'b0;
    stream_count = 0;
  endtask

  // bench generated traffic
  task automatic start_generated(int kind, int rate);
    @(posedge clk);
    gen_kind = kind;
    gen_rate = rate;
    time_running = 1'b1;
    drive_mode = DRIVE_GEN;
  endtask

  task automatic stop_generated();
    @(posedge clk);
    drive_mode = DRIVE_IDLE;
  endtask

  // keys whose buckets on both sides are all distinct and not yet used
  task automatic fresh_keys(int count, logic [1:0] kind);
    bit used [512];
    logic [63:0] r;
    logic [127:0] event_data;
    logic [7:0] h0;
    logic [7:0] h1;
    int found;
    for (int s = 0; s < 512; s++) begin
      used[s] = slot_used[s];
    end
    found = 0;
    while (found < count) begin
      r = prng();
      event_data = make_event(kind, r[15:0], r[47:16], 16'd7, 32'h64400001, r[63:48]);
      h0 = hash_index(event_data[111:64], 1'b0, cfg_hash_seed);
      h1 = hash_index(event_data[111:64], 1'b1, cfg_hash_seed);
      if (!used[{1'b0, h0}] && !used[{1'b1, h1}]) begin
        used[{1'b0, h0}] = 1'b1;
        used[{1'b1, h1}] = 1'b1;
        gen_list.push_back(event_data);
        found++;
      end
    end
  endtask

  task automatic expect_free_inserts(int count, string what);
    int inserts_before;
    inserts_before = seen_inserts;
    fresh_keys(count, 2'b01);
    @(posedge clk);
    gen_kind = GEN_LIST;
    time_running = 1'b1;
    drive_mode = DRIVE_GEN;
    wait (gen_list.size() == 0);
    drive_mode = DRIVE_IDLE;
    core_cycles(PASS_LATENCY + 4);
    if (seen_inserts - inserts_before != count || seen_evictions != 0) begin
      fail($sformatf("%s: %0d inserts and %0d evictions from %0d new keys into an empty table", what,
                     seen_inserts - inserts_before, seen_evictions, count));
    end
  endtask

  // bindings of one subscriber with a new outside address each, so that from the third event
  // on each one evicts an entry
  task automatic evict_in_turn(int count, int gap_min, int gap_max);
    logic [63:0] r;
    r = prng();
    @(posedge clk);
    gen_kind = GEN_LIST;
    time_running = 1'b1;
    drive_mode = DRIVE_GEN;
    for (int k = 0; k < count; k++) begin
      gen_list.push_back(make_event(2'b01, r[15:0], r[47:16], 16'd2000, 32'h64500000 + 32'(k), 16'(k)));
      wait (gen_list.size() == 0);
      core_cycles(gap_min + int'(prng_below(gap_max - gap_min + 1)));
    end
    drive_mode = DRIVE_IDLE;
  endtask

  task automatic write_template(int words, logic [7:0] set);
    for (int k = 0; k < words; k++) begin
      ring_write(A_TMPL + 16'(4 * k), {set, 8'(k), 16'h0004});
    end
    ring_write(A_TMPL_WORDS, 32'(words));
  endtask

  task automatic enable_logging(int tick_shift, int max_age);
    ring_write(A_TICK_SHIFT, 32'(tick_shift));
    ring_write(A_MAX_AGE, 32'(max_age));
    ring_write(A_OBS_DOMAIN, 32'h4E454C01);
    ring_write(A_CTRL, 32'h5);
    ring_write(A_CTRL, 32'h1);
  endtask

  task automatic flush_table(int polls, string what);
    logic [31:0] status;
    ring_write(A_CTRL, 32'h2);
    status = 32'd0;
    for (int k = 0; k < polls && !status[0]; k++) begin
      ring_read(A_STATUS, status);
    end
    if (!status[0]) begin
      fail($sformatf("%s: table never empty after flush", what));
    end
  endtask

  // entries close only by eviction, and messages at most 256 cycles after their first record
  task automatic start_templates(logic [63:0] start_time, int words, logic [7:0] set, int interval, int max_records);
    start_up(start_time, 64'd4096);
    write_template(words, set);
    ring_write(A_TMPL_MSGS, 32'(interval));
    ring_write(A_TMPL_SEC, 32'd0);
    ring_write(A_MAX_RECORDS, 32'(max_records));
    ring_write(A_IDLE_TIMEOUT, 32'd2047);
    ring_write(A_ACTIVE_TIMEOUT, 32'd2047);
    enable_logging(28, 1);
  endtask

  // runs
  task automatic test_workload();
    int first;
    int last;
    run_case("workload");
    first = -1;
    last = 0;
    for (int k = 0; k < stim_length; k++) begin
      if (stim_mem[k][196]) begin
        if (first < 0) begin
          first = k;
        end
        last = k;
      end
    end
    $display("FIGURE events_per_cycle %0.4f", real'(events_out) / real'(last - first + 1));
    $display("FIGURE lost_events %0d", events_in - events_out);
    $display("FIGURE seq_gaps %0d", seq_gaps);
    $display("FIGURE latency_spread %0d", latency_max < latency_min ? 0 : latency_max - latency_min);
  endtask

  task automatic test_saturate();
    logic [47:0] dropped;
    logic [47:0] high_water;
    bit with_templates;
    with_templates = $test$plusargs("templates");
    start_up(64'h0000_1000_0000_0000, 64'd4096);

    // every record here comes from an eviction and none may be dropped, so the tickets tell when a
    // closed message must wait
    judge_between = !with_templates;

    // a full template after every data message pauses the packer while evictions keep coming
    if (with_templates) begin
      for (int k = 0; k < 32; k++) begin
        ring_write(A_TMPL + 16'(4 * k), 32'h0100_0000 + 32'(k));
      end
      ring_write(A_TMPL_WORDS, 32'd32);
      ring_write(A_TMPL_MSGS, 32'd1);
    end
    enable_logging(28, 4);
    start_generated(GEN_THRASH, 256);
    core_cycles(1500);
    window_start = cycle;
    window_end = cycle + 8000;
    window_records = 0;
    core_cycles(8000);
    stop_generated();
    if (with_templates) begin
      $display("saturate with templates: %0.4f records a cycle", real'(window_records) / 8000.0);
    end else begin
      $display("FIGURE records_per_cycle %0.4f", real'(window_records) / 8000.0);
    end
    read_counter(C_DROPPED, dropped);
    read_counter(C_HIGH_WATER, high_water);
    $display("saturate: dropped %0d, spill high-water %0d words", dropped, high_water);

    // a drain that loses one beat per closed message leaves about 400 words behind after 9,500
    // cycles at the ceiling of 46/48, so without templates the buffer must never fill
    if (!with_templates && dropped != 0) begin
      fail($sformatf("saturate: %0d records dropped at one record a cycle (high-water %0d)", dropped, high_water));
    end
    if (dropped != 0 && high_water != 48'd512) begin
      fail($sformatf("saturate: %0d records dropped while the spill buffer had room (high-water %0d)", dropped,
                     high_water));
    end
    wait_stream_quiet(1500, 40000);
    check_counters_consistent("saturate");
  endtask

  task automatic test_buffer_full();
    logic [47:0] dropped;
    logic [47:0] high_water;
    bit saw_drop;
    start_up(64'h0000_2000_0000_0000, 64'h1_0000);
    ring_write(A_IDLE_TIMEOUT, 32'd6);
    ring_write(A_ACTIVE_TIMEOUT, 32'd40);
    tready_level = 1'b0;
    enable_logging(16, 2);
    start_generated(GEN_THRASH, 256);
    saw_drop = 1'b0;
    for (int k = 0; k < 40 && !saw_drop; k++) begin
      read_counter(C_DROPPED, dropped);
      read_counter(C_HIGH_WATER, high_water);
      if (dropped != 0) begin
        saw_drop = 1'b1;
        if (high_water != 48'd512) begin
          fail($sformatf("buffer full: %0d records dropped before the spill reached 512 words (%0d)", dropped,
                         high_water));
        end
      end
    end
    if (!saw_drop) begin
      fail("buffer full: no record was dropped with exp_tready low");
    end
    if (message_beat_count != 0 || data_messages != 0) begin
      fail("buffer full: beats accepted with exp_tready low");
    end

    // with no events the entries wait past 2048 ticks without room to expire, so the
    // scanner marks them overdue
    @(posedge clk);
    gen_rate = 0;
    core_cycles(2600);
    check_drops("buffer full");
    @(posedge clk);
    tready_level = 1'b1;
    gen_rate = 256;
    core_cycles(2000);
    gen_rate = 96;
    core_cycles(3000);
    stop_generated();
    wait_stream_quiet(1500, 40000);
    $display("buffer full: %0d records of overdue entries", saturated_records);
    check_counters_consistent("buffer full");
    if (saturated_records == 0) begin
      fail("buffer full: no record of an overdue entry");
    end
  endtask

  // one record a message and a template after each, at a rate far below the export ceiling,
  // so the spill buffer never fills and no record may be dropped
  task automatic test_drops_below_ceiling(int words, int count, int gap_min, int gap_max, string what);
    logic [47:0] dropped;
    logic [47:0] high_water;
    start_templates(64'h0000_2400_0000_0000, words, 8'h02, 1, 1);
    evict_in_turn(count + 2, gap_min, gap_max);
    wait_stream_quiet(300, 20000);
    read_counter(C_DROPPED, dropped);
    read_counter(C_HIGH_WATER, high_water);
    $display("%s: %0d eviction records exported, dropped %0d, spill high-water %0d words", what,
             eviction_records, dropped, high_water);
    if (dropped != 0) begin
      fail($sformatf("%s: %0d of %0d records dropped below the export ceiling (spill high-water %0d)", what,
                     dropped, count, high_water));
    end
    if (eviction_records != count) begin
      fail($sformatf("%s: %0d of %0d eviction records exported", what, eviction_records, count));
    end
    check_counters_consistent(what);
  endtask

  // commit, then poll until STATUS[1] clears
  task automatic commit_settings(logic [31:0] control, string what);
    logic [31:0] status;
    ring_write(A_CTRL, control);
    status = 32'h2;
    for (int k = 0; k < 200 && status[1]; k++) begin
      ring_read(A_STATUS, status);
    end
    if (status[1]) begin
      fail($sformatf("%s: commit still pending, STATUS %h", what, status));
    end
  endtask

  // eviction records at one a cycle in bursts that the spill buffer can hold, so none may be
  // dropped whatever the packer's rate. each commit of the unchanged settings during a burst holds
  // the next message until it applies, and the packer must then catch up
  task automatic test_burst_records(int max_records, int template_words, int interval, int length, int commits,
                                    string what);
    logic [63:0] r;
    logic [47:0] dropped;
    logic [47:0] high_water;
    int sent;

    // settings
    start_up(64'h0000_3C00_0000_0000, 64'd4096);
    write_template(template_words, 8'h06);
    ring_write(A_TMPL_MSGS, 32'(interval));
    ring_write(A_TMPL_SEC, 32'd0);
    ring_write(A_MAX_RECORDS, 32'(max_records));
    ring_write(A_MAX_AGE, 32'd1);
    ring_write(A_IDLE_TIMEOUT, 32'd2047);
    ring_write(A_ACTIVE_TIMEOUT, 32'd2047);
    commit_settings(32'h4, what);

    // nothing has reached the packer yet, so the new settings apply as STATUS[1] clears
    if (commit_waiting) begin
      commit_seen();
    end
    ring_write(A_CTRL, 32'h1);

    // a write is answered before it reaches the core, and the read behind it is answered only
    // after, so the first event is logged
    ring_expect(A_CTRL, 32'h1, what);

    // two bindings of one subscriber fill both candidate slots
    r = prng();
    @(posedge clk);
    gen_kind = GEN_LIST;
    time_running = 1'b1;
    drive_mode = DRIVE_GEN;
    gen_list.push_back(make_event(2'b01, r[15:0], r[47:16], 16'd3000, 32'h64600000, 16'd0));
    wait (gen_list.size() == 0);
    core_cycles(3);
    gen_list.push_back(make_event(2'b01, r[15:0], r[47:16], 16'd3000, 32'h64600001, 16'd1));
    wait (gen_list.size() == 0);
    sent = 2;

    // bursts, each event with a new outside address closing one entry. every wait ends in the
    // cycle that drives the last event, so 3,001 edges leave 3,000 cycles without events
    for (int burst = 0; burst < 4; burst++) begin
      core_cycles(3001);
      for (int k = 0; k < length; k++) begin
        gen_list.push_back(make_event(2'b01, r[15:0], r[47:16], 16'd3000, 32'h64600000 + 32'(sent), 16'(sent)));
        sent++;
      end
      repeat (commits) begin
        commit_settings(32'h5, what);
      end
      wait (gen_list.size() == 0);
    end
    drive_mode = DRIVE_IDLE;

    // results
    wait_stream_quiet(300, 20000);
    read_counter(C_DROPPED, dropped);
    read_counter(C_HIGH_WATER, high_water);
    $display("%s: %0d of %0d eviction records exported, dropped %0d, spill high-water %0d words", what,
             eviction_records, 4 * length, dropped, high_water);
    if (dropped != 0 || high_water >= 48'd512) begin
      fail($sformatf("%s: %0d of %0d records dropped, spill high-water %0d words", what, dropped, 4 * length,
                     high_water));
    end
    if (eviction_records != 4 * length) begin
      fail($sformatf("%s: %0d of %0d eviction records exported", what, eviction_records, 4 * length));
    end
    check_counters_consistent(what);
  endtask

  task automatic test_commit_in_flow();
    logic [31:0] status;
    int answered;
    int limit;
    int waited;
    start_templates(64'h0000_2800_0000_0000, 21, 8'h03, 1, 4);
    start_generated(GEN_THRASH, 77);
    core_cycles(4000);

    // new limit and template word while every event evicts
    longest_data_run = 0;
    ring_write(A_MAX_RECORDS, 32'd3);
    ring_write(A_TMPL + 4, 32'h0133_0015);
    ring_write(A_CTRL, 32'h5);
    answered = cycle;

    // the message open when the commit reaches the core closes at most 256 * MAX_AGE cycles
    // after its first record, and the other 344 cycles cover the write crossing to the core and
    // two STATUS reads with the poll interval between them
    limit = 600;
    status = 32'd0;
    do begin
      ring_read(A_STATUS, status);
      if (status[1]) begin
        core_cycles(50);
      end
    end while (status[1] && cycle - answered < limit);
    if (status[1]) begin
      fail($sformatf("commit in flow: STATUS %h, commit still pending %0d cycles after the write", status,
                     cycle - answered));
    end
    waited = cycle - answered;
    for (int k = 0; k < 1000 && commit_waiting; k++) begin
      @(posedge clk);
    end
    if (commit_waiting) begin
      fail($sformatf("commit in flow: no template with the new TMPL[1] %0d cycles after the write",
                     cycle - answered));
    end else if (!status[1]) begin
      $display("commit in flow: STATUS[1] read 0 after %0d cycles, new template after %0d", waited,
               cycle - answered);
    end
    core_cycles(500);
    stop_generated();
    wait_stream_quiet(300, 20000);
    if (longest_data_run > 1) begin
      fail($sformatf("commit in flow: %0d data messages in a row with TMPL_INTERVAL_MSGS 1", longest_data_run));
    end
    check_counters_consistent("commit in flow");
  endtask

  // templates are due whatever ENABLE is, and the scanner and FLUSH keep messages coming
  // while logging is off
  task automatic test_template_disabled();
    logic [31:0] status;
    int data_before;
    int templates_before;
    start_templates(64'h0000_2C00_0000_0000, 5, 8'h04, 2, 4);
    start_generated(GEN_THRASH, 128);
    core_cycles(4000);
    stop_generated();
    ring_write(A_CTRL, 32'h0);
    core_cycles(600);

    // commit with logging off
    ring_write(A_TMPL + 4, 32'h0144_0005);
    ring_write(A_CTRL, 32'h4);
    core_cycles(600);
    ring_read(A_STATUS, status);
    if (status[1]) begin
      fail($sformatf("template while disabled: STATUS %h 600 cycles after the commit", status));
    end
    if (commit_waiting) begin
      fail("template while disabled: no template with the new TMPL[1] 600 cycles after the commit");
    end

    // flush with logging off
    data_before = data_messages;
    templates_before = template_messages;
    longest_data_run = 0;
    flush_table(100, "template while disabled");
    wait_stream_quiet(300, 20000);
    $display("template while disabled: flush sent %0d data and %0d template messages", data_messages - data_before,
             template_messages - templates_before);
    if (longest_data_run > 2) begin
      fail($sformatf("template while disabled: %0d data messages in a row with TMPL_INTERVAL_MSGS 2",
                     longest_data_run));
    end
    ring_write(A_CTRL, 32'h0);
    check_counters_consistent("template while disabled");
  endtask

  // two settings sets committed in turn under eviction traffic. they differ in set id, record
  // limit and template length, so a message started in the cycle of an apply shows parts of both
  task automatic test_commit_alternating(int rounds);
    int limits [2];
    int words [2];
    logic [15:0] set_ids [2];
    int side;
    int waited;
    int slowest;
    limits = '{2, 3};
    words = '{8, 12};
    set_ids = '{16'h0A08, 16'h0B0C};
    start_up(64'h0000_3400_0000_0000, 64'd4096);
    for (int k = 0; k < 12; k++) begin
      ring_write(A_TMPL + 16'(4 * k), {8'h05, 8'(k), 16'h0004});
    end
    ring_write(A_TMPL_WORDS, 32'(words[0]));
    ring_write(A_DATA_SET_ID, 32'(set_ids[0]));
    ring_write(A_MAX_RECORDS, 32'(limits[0]));
    ring_write(A_TMPL_MSGS, 32'd2);
    ring_write(A_IDLE_TIMEOUT, 32'd2047);
    ring_write(A_ACTIVE_TIMEOUT, 32'd2047);
    enable_logging(28, 1);
    start_generated(GEN_THRASH, 64);
    core_cycles(3000);

    slowest = 0;
    for (int n = 1; n <= rounds; n++) begin
      side = n % 2;
      ring_write(A_MAX_RECORDS, 32'(limits[side]));
      ring_write(A_DATA_SET_ID, 32'(set_ids[side]));
      ring_write(A_TMPL_WORDS, 32'(words[side]));
      ring_write(A_CTRL, 32'h5);
      waited = 0;
      while (commit_waiting && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (commit_waiting) begin
        fail($sformatf("alternating commits: no template of set %0d %0d cycles after commit %0d", side, waited, n));
        break;
      end
      if (waited > slowest) begin
        slowest = waited;
      end
      core_cycles(int'(prng_below(40)));
    end
    $display("alternating commits: %0d rounds, %0d data and %0d template messages, slowest commit %0d cycles",
             rounds, data_messages, template_messages, slowest);
    stop_generated();
    wait_stream_quiet(300, 20000);
    check_counters_consistent("alternating commits");
  endtask

  task automatic test_ring_registers(string what);
    logic [31:0] data;
    logic [47:0] counter;

    // reset values
    ring_expect(A_CTRL, 32'd0, what);
    ring_expect(A_STATUS, 32'd1, what);
    ring_expect(A_TICK_SHIFT, 32'd28, what);
    ring_expect(A_HASH_SEED, 32'd0, what);
    ring_expect(A_IDLE_TIMEOUT, 32'd960, what);
    ring_expect(A_ACTIVE_TIMEOUT, 32'd1920, what);
    ring_expect(A_OBS_DOMAIN, 32'd0, what);
    ring_expect(A_MAX_RECORDS, 32'd46, what);
    ring_expect(A_MAX_AGE, 32'd250, what);
    ring_expect(A_TMPL_MSGS, 32'd64, what);
    ring_expect(A_TMPL_SEC, 32'd0, what);
    ring_expect(A_TMPL_WORDS, 32'd0, what);
    ring_expect(A_DATA_SET_ID, 32'd256, what);
    for (int k = 0; k < 32; k++) begin
      ring_expect(A_TMPL + 16'(4 * k), 32'd0, what);
    end
    for (int k = 0; k < 12; k++) begin
      read_counter(k, counter);
      if (counter != 48'd0) begin
        fail($sformatf("%s: counter %0d is %0d after reset", what, k, counter));
      end
    end
    ring_expect(16'h034, 32'd0, what);
    ring_expect(16'h0FC, 32'd0, what);
    ring_expect(16'h180, 32'd0, what);
    ring_expect(16'h260, 32'd0, what);
    ring_expect(16'hFFFC, 32'd0, what);

    // writes and read back
    ring_write(A_TICK_SHIFT, 32'd16);
    ring_write(A_HASH_SEED, 32'hA55A);
    ring_write(A_IDLE_TIMEOUT, 32'd2047);
    ring_write(A_ACTIVE_TIMEOUT, 32'd1);
    ring_write(A_OBS_DOMAIN, 32'hDEADBEEF);
    ring_write(A_MAX_RECORDS, 32'd255);
    ring_write(A_MAX_AGE, 32'hFFFF);
    ring_write(A_TMPL_MSGS, 32'h1234);
    ring_write(A_TMPL_SEC, 32'h00C3);
    ring_write(A_TMPL_WORDS, 32'd32);
    ring_write(A_DATA_SET_ID, 32'h0400);
    for (int k = 0; k < 32; k++) begin
      ring_write(A_TMPL + 16'(4 * k), {8'(k), 8'h5A, 8'(~k), 8'hC3});
    end
    ring_write(A_CTRL, 32'h4);
    for (int k = 0; k < 200; k++) begin
      ring_read(A_STATUS, data);
      if (!data[1]) begin
        break;
      end
    end
    if (data != 32'd1) begin
      fail($sformatf("%s: STATUS %h after a commit while idle", what, data));
    end
    ring_expect(A_CTRL, 32'd0, what);
    ring_expect(A_TICK_SHIFT, 32'd16, what);
    ring_expect(A_HASH_SEED, 32'hA55A, what);
    ring_expect(A_IDLE_TIMEOUT, 32'd2047, what);
    ring_expect(A_ACTIVE_TIMEOUT, 32'd1, what);
    ring_expect(A_OBS_DOMAIN, 32'hDEADBEEF, what);
    ring_expect(A_MAX_RECORDS, 32'd255, what);
    ring_expect(A_MAX_AGE, 32'hFFFF, what);
    ring_expect(A_TMPL_MSGS, 32'h1234, what);
    ring_expect(A_TMPL_SEC, 32'h00C3, what);
    ring_expect(A_TMPL_WORDS, 32'd32, what);
    ring_expect(A_DATA_SET_ID, 32'h0400, what);
    for (int k = 0; k < 32; k++) begin
      ring_expect(A_TMPL + 16'(4 * k), {8'(k), 8'h5A, 8'(~k), 8'hC3}, what);
    end

    // writes out of range are refused and flagged once
    ring_write_refused(A_TICK_SHIFT, 32'd15);
    ring_write_refused(A_TICK_SHIFT, 32'd41);
    ring_write_refused(A_IDLE_TIMEOUT, 32'd0);
    ring_write_refused(A_ACTIVE_TIMEOUT, 32'd0);
    ring_write_refused(A_MAX_RECORDS, 32'd0);
    ring_write_refused(A_TMPL_WORDS, 32'd33);
    ring_write_refused(16'h034, 32'h1);
    ring_expect(A_STATUS, 32'd5, {what, " refused"});
    ring_expect(A_STATUS, 32'd1, {what, " refused flag cleared"});

    // a write to the read-only status word is refused too, and only a read clears the flag
    ring_write_refused(A_STATUS, 32'h0);
    ring_expect(A_CTRL, 32'd0, {what, " control after a status write"});
    ring_expect(A_STATUS, 32'd5, {what, " status write refused"});
    ring_expect(A_STATUS, 32'd1, {what, " refused flag cleared again"});
    ring_expect(A_TICK_SHIFT, 32'd16, what);
    ring_expect(A_IDLE_TIMEOUT, 32'd2047, what);
    ring_expect(A_ACTIVE_TIMEOUT, 32'd1, what);
    ring_expect(A_MAX_RECORDS, 32'd255, what);
    ring_expect(A_TMPL_WORDS, 32'd32, what);
    ring_expect(16'h034, 32'd0, what);
  endtask

  task automatic test_back_to_back();
    logic [33:0] out_words [12];
    logic [31:0] headers [2];
    logic [31:0] data;
    int retries_before;
    retries_before = ring_retries;

    // two writes back to back: the second finds the node busy
    headers[0] = ring_header(2'd1, A_OBS_DOMAIN);
    headers[1] = ring_header(2'd1, A_DATA_SET_ID);
    for (int k = 0; k < 8; k++) begin
      @(negedge ring_clk);
      ring_i_vld = k < 4;
      ring_i_sop = k == 0 || k == 2;
      ring_i_data = k == 0 ? headers[0] : k == 1 ? 32'h11112222 : k == 2 ? headers[1] : k == 3 ? 32'h0777 : 32'd0;
      out_words[k] = {ring_o_vld, ring_o_sop, ring_o_data};
    end
    if (out_words[RING_LATENCY][25:24] != 2'd0 || out_words[RING_LATENCY + 2][25:24] != 2'd1) begin
      fail($sformatf("back to back writes answered %h and %h, expected ok then retry", out_words[RING_LATENCY],
                     out_words[RING_LATENCY + 2]));
    end
    config_note(A_OBS_DOMAIN, 32'h11112222);
    ring_expect(A_OBS_DOMAIN, 32'h11112222, "back to back write");
    ring_expect(A_DATA_SET_ID, 32'h0400, "retried write not performed");

    // a read is started by its first request and answered by the repeat
    ring_write(A_OBS_DOMAIN, 32'h33334444);
    ring_expect(A_OBS_DOMAIN, 32'h33334444, "read after write");
    if (ring_retries == retries_before) begin
      fail("no retry seen on back to back accesses");
    end

    // another request in between discards the held read data
    ring_read(A_MAX_AGE, data);
    ring_expect(A_OBS_DOMAIN, 32'h33334444, "read after another read");
  endtask

  task automatic test_ring_framing();
    logic [31:0] data;
    logic [31:0] stray;

    // ring reset ends between a header and its data word; the two alignments cover an input
    // register with and without reset
    for (int lag = 0; lag < 2; lag++) begin
      stray = {NODE, 2'd1, 2'd0, 8'h77, A_OBS_DOMAIN};
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_i_vld = 1'b0;
      repeat (RING_RESET_CYCLES) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (lag) @(negedge ring_clk);
      ring_i_vld = 1'b1;
      ring_i_sop = 1'b1;
      ring_i_data = {NODE, 2'd1, 2'd0, 8'h76, A_OBS_DOMAIN};
      @(negedge ring_clk);
      ring_i_sop = 1'b0;
      ring_i_data = stray;
      @(negedge ring_clk);
      ring_i_data = 32'h99999999;
      @(negedge ring_clk);
      ring_i_vld = 1'b0;
      ring_i_data = 32'd0;
      ring_idle(6);
      ring_enumerate({28'd0, NODE});
      ring_expect(A_OBS_DOMAIN, cfg_obs_domain, "ring reset ending between header and data");
    end

    // ring reset starts between a header and its data word
    for (int lag = 0; lag < 2; lag++) begin
      @(negedge ring_clk);
      ring_i_vld = 1'b1;
      ring_i_sop = 1'b1;
      ring_i_data = ring_header(2'd1, A_OBS_DOMAIN);
      ring_rst_n = lag != 0;
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_i_sop = 1'b0;
      ring_i_data = 32'h55555550 + 32'(lag);
      @(negedge ring_clk);
      ring_i_vld = 1'b0;
      ring_i_data = 32'd0;
      repeat (RING_RESET_CYCLES - 1) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_idle(3);
      ring_enumerate({28'd0, NODE});
      ring_read(A_OBS_DOMAIN, data);
      if (data != cfg_obs_domain && data != 32'h55555550 + 32'(lag)) begin
        fail($sformatf("ring reset starting between header and data left %h", data));
      end
      core_cycles(100);
      ring_expect(A_OBS_DOMAIN, data, "ring reset starting between header and data, later");
      obs_domain_settled(data, cfg_obs_domain);
    end

    // stray data words and lone headers
    @(negedge ring_clk);
    ring_i_vld = 1'b1;
    ring_i_sop = 1'b0;
    ring_i_data = {NODE, 2'd1, 2'd0, 8'h78, A_OBS_DOMAIN};
    @(negedge ring_clk);
    ring_i_data = 32'h66666666;
    @(negedge ring_clk);
    ring_i_sop = 1'b1;
    ring_i_data = ring_header(2'd1, A_OBS_DOMAIN);
    @(negedge ring_clk);
    ring_i_vld = 1'b0;
    ring_i_sop = 1'b0;
    ring_i_data = 32'h77777777;
    ring_idle(4);
    ring_expect(A_OBS_DOMAIN, cfg_obs_domain, "stray words");
  endtask

  // a packet sampled at the second and third ring_clk edges after ring_rst_n rises falls in the
  // ring reset and is lost, while one at the fourth and fifth edges is forwarded by the node,
  // which has no number yet
  task automatic test_ring_reset_release();
    logic [31:0] early_header;
    logic [31:0] late_header;
    logic [33:0] seen [4];
    early_header = {NODE, 2'd0, 2'd0, 8'd1, A_OBS_DOMAIN};
    late_header = {NODE, 2'd0, 2'd0, 8'd2, A_OBS_DOMAIN};
    reset_ring(RING_RESET_CYCLES);
    for (int k = 0; k < 6; k++) begin
      @(negedge ring_clk);
      if (k >= 2) begin
        seen[k - 2] = {ring_o_vld, ring_o_sop, ring_o_data};
      end
      ring_i_vld = k < 4;
      ring_i_sop = k == 0 || k == 2;
      ring_i_data = k == 0 ? early_header : k == 2 ? late_header : 32'd0;
    end
    if (seen[0][33] || seen[1][33]) begin
      fail($sformatf("ring reset release: packet sampled at edges 2 and 3 came out as %h %h, expected idle words",
                     seen[0], seen[1]));
    end
    if (seen[2] != {2'b11, late_header} || seen[3] != {2'b10, 32'd0}) begin
      fail($sformatf("ring reset release: packet sampled at edges 4 and 5 came out as %h %h, expected %h %h", seen[2],
                     seen[3], {2'b11, late_header}, {2'b10, 32'd0}));
    end
  endtask

  // records may be dropped only once the spill buffer has been full. the time of each drop is
  // judged by check_drop_times once the stream has drained
  task automatic check_drops(string what);
    logic [47:0] dropped;
    logic [47:0] high_water;
    read_counter(C_DROPPED, dropped);
    read_counter(C_HIGH_WATER, high_water);
    if (dropped != 0 && high_water != 48'd512) begin
      fail($sformatf("%s: %0d records dropped with spill high-water %0d", what, dropped, high_water));
    end
  endtask

  // a commit takes effect at the next message boundary once the write has crossed to the
  // core, and messages close every few cycles here
  task automatic wait_commit_seen(string what);
    int waited;
    waited = 0;
    while (commit_waiting && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (verbose) begin
      $display("%s: new template %0d cycles after the commit write was answered", what, waited);
    end
    if (waited > 200) begin
      fail($sformatf("%s: commit took effect %0d cycles after the write was answered", what, waited));
    end
  endtask

  task automatic test_ring_commit_in_traffic();
    int templates_before;
    ring_write(A_OBS_DOMAIN, 32'h0000BEEF);
    ring_write(A_MAX_RECORDS, 32'd8);
    ring_write(A_MAX_AGE, 32'd2);
    ring_write(A_TMPL_MSGS, 32'd2);
    ring_write(A_TMPL_WORDS, 32'd4);
    ring_write(A_DATA_SET_ID, 32'd300);
    ring_write(A_TMPL + 0, 32'h00020014);
    ring_write(A_TMPL + 4, 32'h012C0003);
    ring_write(A_TMPL + 8, 32'h00080004);
    ring_write(A_TMPL + 12, 32'h000C0004);
    ring_write(A_CTRL, 32'h5);
    ring_write(A_CTRL, 32'h1);
    start_generated(GEN_THRASH, 160);
    core_cycles(3000);
    templates_before = template_messages;
    if (templates_before == 0) begin
      fail("no template message before the rewrite");
    end

    // rewrite the template and limits while messages flow
    ring_write(A_MAX_RECORDS, 32'd5);
    ring_write(A_TMPL_WORDS, 32'd6);
    ring_write(A_DATA_SET_ID, 32'd301);
    for (int k = 0; k < 6; k++) begin
      ring_write(A_TMPL + 16'(4 * k), {16'h0102 + 16'(k), 16'hA0B0 + 16'(k)});
    end
    if (template_messages - templates_before < 2) begin
      fail("too few template messages during the rewrite");
    end
    ring_write(A_CTRL, 32'h5);
    wait_commit_seen("template rewrite");
    max_records_seen = 0;
    core_cycles(2000);
    if (max_records_seen > 5) begin
      fail($sformatf("data message of %0d records after MAX_RECORDS 5 took effect", max_records_seen));
    end
    check_drops("after the commit");

    // templates by time instead of by count
    ring_write(A_TMPL_MSGS, 32'd0);
    ring_write(A_TMPL_SEC, 32'd1);
    ring_write(A_CTRL, 32'h5);
    templates_before = template_messages;
    @(posedge clk);
    time_step = 64'd8589934;
    core_cycles(3000);
    if (template_messages - templates_before < 4) begin
      fail($sformatf("%0d template messages in 6 seconds with TMPL_INTERVAL_SEC 1",
                     template_messages - templates_before));
    end
    @(posedge clk);
    time_step = 64'd4096;
    ring_write(A_TMPL_SEC, 32'd0);
    ring_write(A_TMPL_MSGS, 32'd2);
    ring_write(A_TMPL + 20, 32'h00AA00BB);
    ring_write(A_CTRL, 32'h5);
    wait_commit_seen("time to count");
    core_cycles(600);
    stop_generated();
    wait_stream_quiet(1500, 20000);

    // tick shift and hash seed are refused while enabled or not empty
    ring_write_refused(A_TICK_SHIFT, 32'd20);
    ring_expect(A_STATUS, 32'd4, "tick shift while enabled");
    ring_expect(A_TICK_SHIFT, 32'd16, "tick shift while enabled");
    ring_write(A_CTRL, 32'h0);
    ring_write_refused(A_HASH_SEED, 32'h1);
    ring_expect(A_STATUS, 32'd4, "hash seed while not empty");
    ring_expect(A_HASH_SEED, 32'(cfg_hash_seed), "hash seed while not empty");
    flush_table(400, "commit in traffic");
    wait_stream_quiet(1500, 20000);
    ring_write(A_CTRL, 32'h0);
    ring_write(A_HASH_SEED, 32'h0102);
    ring_expect(A_HASH_SEED, 32'h0102, "hash seed while disabled and empty");
    ring_expect(A_STATUS, 32'd1, "hash seed while disabled and empty");
    check_counters_consistent("commit in traffic");
  endtask

  task automatic test_ring();
    logic [31:0] data;
    logic [47:0] first;
    logic [47:0] second;
    real ratios [4];
    ratios[0] = 2.5;
    ratios[1] = 1.65;
    ratios[2] = 3.55;
    ratios[3] = 0.65;
    start_up(64'h0000_3000_0000_0000, 64'd4096);

    // a node without a number only forwards, whatever node a request names
    reset_ring(RING_RESET_CYCLES);
    ring_idle(3);
    for (int node = 0; node < 16; node++) begin
      logic [31:0] header;
      logic [33:0] reply_header;
      logic [33:0] reply_data;
      header = ring_header(2'd0, A_CTRL);
      header[31:28] = 4'(node);
      ring_packet(header, 32'h12345678, reply_header, reply_data);
      if (reply_header != {2'b11, header} || reply_data != {2'b10, 32'h12345678}) begin
        fail($sformatf("unnumbered node answered %h %h", reply_header, reply_data));
      end
    end
    ring_enumerate({28'd0, NODE});
    test_ring_registers("registers");
    test_back_to_back();
    test_ring_framing();

    // counters under traffic: the low word read takes the snapshot
    ring_write(A_TICK_SHIFT, 32'd28);
    ring_write(A_HASH_SEED, 32'h0);
    ring_write(A_CTRL, 32'h1);
    start_generated(GEN_MIX, 200);
    read_counter(C_EVENTS, first);
    read_counter(C_EVENTS, second);
    if (second <= first) begin
      fail($sformatf("events counter %0d then %0d under traffic", first, second));
    end
    stop_generated();
    ring_write(A_CTRL, 32'h0);

    // other clock ratios
    for (int k = 1; k < 4; k++) begin
      ring_half = ratios[k];
      reset_ring(RING_RESET_CYCLES);
      ring_idle(3);
      ring_enumerate({28'd0, NODE});
      test_back_to_back();
      ring_write(A_MAX_AGE, 32'(k));
      ring_expect(A_MAX_AGE, 32'(k), "clock ratio");
      ring_expect(A_CTRL, 32'd0, "clock ratio");
    end
    ring_half = ratios[0];
    core_cycles(20);

    // template rewrite in mid traffic
    reset_core(CORE_RESET_CYCLES);
    core_cycles(4);
    config_defaults();
    ring_write(A_TICK_SHIFT, 32'd16);
    test_ring_commit_in_traffic();

    // words around the end of a ring reset
    test_ring_reset_release();
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] value;
    start_up(64'h0000_4000_0000_0000, 64'd4096);

    // an event in the first cycle after reset goes into a cleared table
    enable_logging(16, 2);
    expect_free_inserts(40, "after power-up reset");
    start_generated(GEN_MIX, 256);
    core_cycles(1500);

    // core reset alone in mid traffic, ring accesses during it
    fork
      reset_core(CORE_RESET_CYCLES);
      begin
        core_cycles(30);
        for (int k = 0; k < 6; k++) begin
          logic [33:0] reply_header;
          logic [33:0] reply_data;
          ring_packet(ring_header(2'd0, A_IDLE_TIMEOUT), 32'd0, reply_header, reply_data);
          if (reply_header[25:24] != 2'd1) begin
            fail($sformatf("access during core reset answered %h", reply_header));
          end
        end
      end
    join
    config_defaults();
    ring_expect(A_IDLE_TIMEOUT, 32'd960, "after core reset");
    ring_expect(A_CTRL, 32'd0, "after core reset");
    core_cycles(200);
    stop_generated();
    core_cycles(20);
    enable_logging(16, 2);
    expect_free_inserts(40, "after core reset");
    start_generated(GEN_MIX, 256);
    core_cycles(500);

    // ring reset alone in mid traffic; the enumeration comes in the first ring cycle after it
    reset_ring(RING_RESET_CYCLES);
    @(negedge ring_clk);
    ring_enumerate({28'd0, NODE});
    ring_expect(A_CTRL, 32'd1, "after ring reset");
    ring_expect(A_MAX_AGE, 32'd2, "after ring reset");
    core_cycles(500);

    // both together
    fork
      reset_core(CORE_RESET_CYCLES);
      reset_ring(RING_RESET_CYCLES);
    join
    config_defaults();
    stop_generated();
    ring_enumerate({28'd0, NODE});
    ring_expect(A_CTRL, 32'd0, "after both resets");
    enable_logging(16, 2);
    expect_free_inserts(40, "after both resets");
    start_generated(GEN_MIX, 256);

    // ring reset in each ring cycle of a write to the core
    for (int offset = 0; offset < 14; offset++) begin
      value = 32'hA0000000 + 32'(offset);
      obs_pending = value;
      obs_pending_valid = 1'b1;
      @(negedge ring_clk);
      ring_i_vld = 1'b1;
      ring_i_sop = 1'b1;
      ring_i_data = ring_header(2'd1, A_OBS_DOMAIN);
      @(negedge ring_clk);
      ring_i_sop = 1'b0;
      ring_i_data = value;
      for (int k = 0; k < offset; k++) begin
        @(negedge ring_clk);
        ring_i_vld = 1'b0;
        ring_i_data = 32'd0;
      end
      reset_ring(RING_RESET_CYCLES);
      ring_i_vld = 1'b0;
      ring_idle(2);
      ring_enumerate({28'd0, NODE});
      ring_read(A_OBS_DOMAIN, data);
      if (data != value && data != cfg_obs_domain) begin
        fail($sformatf("ring reset %0d cycles into a write left %h (old %h, new %h)", offset, data,
                       cfg_obs_domain, value));
      end
      core_cycles(100);
      ring_expect(A_OBS_DOMAIN, data, $sformatf("ring reset %0d cycles into a write, read again", offset));
      obs_domain_settled(data, data == value ? cfg_obs_domain : value);
    end

    // core reset in each core cycle of a write to the core
    stop_generated();
    for (int offset = 0; offset < 48; offset++) begin
      value = 32'hB0000000 + 32'(offset);
      fork
        begin
          logic [33:0] reply_header;
          logic [33:0] reply_data;
          ring_packet(ring_header(2'd1, A_OBS_DOMAIN), value, reply_header, reply_data);
        end
        begin
          @(negedge ring_clk);
          core_cycles(offset);
          reset_core(CORE_RESET_CYCLES);
        end
      join
      config_defaults();
      ring_read(A_OBS_DOMAIN, data);
      if (data != value && data != 32'd0) begin
        fail($sformatf("core reset %0d cycles into a write left %h", offset, data));
      end
      core_cycles(100);
      ring_expect(A_OBS_DOMAIN, data, $sformatf("core reset %0d cycles into a write, read again", offset));
      obs_domain_settled(data, data == value ? 32'd0 : value);
    end
    enable_logging(16, 2);
    expect_free_inserts(40, "after repeated core resets");
    start_generated(GEN_MIX, 256);
    core_cycles(1000);
    stop_generated();
    wait_stream_quiet(1500, 20000);
    check_counters_consistent("resets");
  endtask

  // watchdog
  real deadline_ns = 2.0e6;

  initial begin
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        $display("ERROR %0.3f ns: watchdog expired in test %s", $realtime, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // the scanner guard case depends on the depth of the forwarding window
`ifdef NEL_FWD_DEPTH
  string guard_case = $sformatf("scan_guard_fwd%0d", `NEL_FWD_DEPTH);
`else
  string guard_case = "scan_guard_fwd4";
`endif
  string case_name = "";
  int scan_offset = 0;

  // main
  initial begin
    config_defaults();
    for (int s = 0; s < 64; s++) begin
      reset_history[s] = 1'b0;
      ring_reset_history[s] = 1'b1;
      ring_in_history[s] = '0;
    end
    for (int s = 0; s < 512; s++) begin
      slot_used[s] = 1'b0;
    end
    void'($value$plusargs("cases=%s", case_root));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("scan_offset=%d", scan_offset));
    ring_trace = $test$plusargs("ring_trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, clk %0.3f ns, ring_clk %0.3f ns", test_name, 2.0 * clk_half, 2.0 * ring_half);
    case (test_name)
      "workload": begin
        deadline_ns = 2.0e5;
        test_workload();
      end
      "saturate": begin
        deadline_ns = 2.0e5;
        test_saturate();
      end
      "forwarding": begin
        deadline_ns = 1.0e5;
        run_case("forwarding");
        run_case("forwarding_r7");
      end
      "scanner": begin
        deadline_ns = 1.0e5;
        run_case(guard_case);
        run_case("scan_flush");
        run_case("scan_timeouts");
        run_case("scan_overdue");
      end
      "messages": begin
        deadline_ns = 1.0e5;
        run_case("msg_count");
        run_case("msg_single");
        run_case("msg_max");
        test_commit_in_flow();
        test_template_disabled();
        test_commit_alternating(150);
      end
      "outside_address": begin
        deadline_ns = 1.0e5;
        run_case("distinct");
      end
      "case": begin
        deadline_ns = 1.0e5;
        if (!$value$plusargs("case=%s", case_name)) begin
          fail("+case=NAME is missing");
        end
        run_case(case_name);
      end
      "buffer_full": begin
        deadline_ns = 2.0e5;
        test_buffer_full();
        test_drops_below_ceiling(32, 198, 20, 40, "templates of 32 words");
        test_drops_below_ceiling(4, 300, 1, 7, "templates of 4 words");
        test_burst_records(1, 0, 0, 158, 0, "bursts of 158 single-record messages");
        test_burst_records(4, 32, 2, 138, 0, "bursts of 138 with templates of 32 words");
        // a template after every message of 4 records slows the packer to 4 records in 7 cycles,
        // so records wait while template words are written. bursts of 16 queue at most 5 of 8
        test_burst_records(4, 32, 1, 16, 0, "bursts of 16 with a template after every message");
        // ten commits about 115 cycles apart, each leaving a record or two queued. the packer must
        // take two records a cycle to clear them before the next commit, or the queue overflows
        test_burst_records(16, 32, 0, 1200, 10, "bursts of 1200 with 10 commits each");
      end
      "ring": begin
        deadline_ns = 8.0e5;
        test_ring();
      end
      "resets": begin
        deadline_ns = 8.0e5;
        test_resets();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    core_cycles(10);
    $display("export: %0d idle cycles with exp_tready high inside messages, %0d between them", idle_inside,
             idle_between);
    $display("export: %0d while a closed message waited, at most %0d on one message", idle_waiting, idle_inside_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
