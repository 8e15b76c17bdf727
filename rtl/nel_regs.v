module nel_regs (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_mode,

  input  wire        access,
  input  wire        access_write,
  input  wire [15:0] access_addr,
  input  wire [31:0] access_wdata,
  output reg  [31:0] access_rdata,

  output reg         cfg_enable,
  output reg         cfg_flush,
  output reg  [5:0]  cfg_tick_shift,
  output reg  [15:0] cfg_hash_seed,
  output reg  [10:0] cfg_idle_timeout,
  output reg  [10:0] cfg_active_timeout,
  output reg  [31:0] cfg_obs_domain,
  output reg  [7:0]  cfg_max_records,
  output reg  [15:0] cfg_max_age,
  output reg  [15:0] cfg_tmpl_msgs,
  output reg  [15:0] cfg_tmpl_sec,
  output reg  [5:0]  cfg_tmpl_words,
  output reg  [15:0] cfg_data_set_id,
  input  wire [2:0]  tmpl_addr,
  output reg  [255:0] tmpl_data,
  input  wire        msg_boundary,
  output reg         cfg_applied,
  output reg         commit_pending,

  input  wire        table_empty,
  input  wire        cnt_events,
  input  wire        cnt_creates,
  input  wire        cnt_deletes,
  input  wire        cnt_hits,
  input  wire        cnt_inserts,
  input  wire        cnt_evictions,
  input  wire        cnt_expiries,
  input  wire [1:0]  cnt_records,
  input  wire        cnt_dropped,
  input  wire        cnt_messages,
  input  wire        cnt_templates,
  input  wire [9:0]  spill_level
);

  localparam COUNTERS = 11;

  reg         write_refused;
  reg         table_empty_seen;
  reg  [7:0]  shadow_max_records;
  reg  [15:0] shadow_max_age;
  reg  [15:0] shadow_tmpl_msgs;
  reg  [15:0] shadow_tmpl_sec;
  reg  [5:0]  shadow_tmpl_words;
  reg  [15:0] shadow_data_set_id;
  reg  [21:0] step;
  reg  [9:0]  level;
  reg  [9:0]  high_water;
  reg         snapshot_due;
  reg         acceptable;
  reg         accepted;
  reg  [31:0] main_word;
  reg         main_selected;
  reg  [3:0]  word;
  reg  [31:0] template_select;
  reg  [11:0] counter_select;
  reg         counter_selected;
  reg         counter_high;
  reg  [31:0] template_word;
  reg  [31:0] counter_word;

  wire [32*32-1:0] template_shadow;
  wire [32*32-1:0] template_active;
  wire [32*12-1:0] counter_low;
  wire [16*12-1:0] counter_snapshot;

  // the handshake holds address and data a cycle ahead of the access strobe,
  // which lets the decode and the range checks be registered
  wire        aligned = access_addr[1:0] == 2'b00;
  wire        in_main = aligned & (access_addr[15:6] == 10'd0);
  wire        in_template = aligned & (access_addr[15:7] == 9'h002);
  wire        in_counter = aligned & (access_addr[15:7] == 9'h004);

  // range checks
  wire [31:0] value = access_wdata;
  wire        fits_16 = value[31:16] == 16'd0;
  wire        timeout_ok = (value[31:11] == 21'd0) & (value[10:0] != 11'd0);
  wire        shift_ok = (value[31:6] == 26'd0) & (value[5:0] >= 6'd16) & (value[5:0] <= 6'd40);
  wire        hash_locked = cfg_enable | ~table_empty_seen;

  always @(*) begin
    acceptable = in_template;
    if (in_main) begin
      case (access_addr[5:2])
        4'd0: acceptable = value[31:3] == 29'd0;
        4'd2: acceptable = shift_ok & ~hash_locked;
        4'd3: acceptable = fits_16 & ~hash_locked;
        4'd4: acceptable = timeout_ok;
        4'd5: acceptable = timeout_ok;
        4'd6: acceptable = 1'b1;
        4'd7: acceptable = (value[31:8] == 24'd0) & (value[7:0] != 8'd0);
        4'd8: acceptable = fits_16;
        4'd9: acceptable = fits_16;
        4'd10: acceptable = fits_16;
        4'd11: acceptable = value <= 32'd32;
        4'd12: acceptable = fits_16;
        default: acceptable = 1'b0;
      endcase
    end
  end

  always @(posedge clk) begin
    main_selected <= in_main;
    word <= access_addr[5:2];
    template_select <= in_template ? (32'd1 << access_addr[6:2]) : 32'd0;
    counter_select <= in_counter ? (12'd1 << access_addr[6:3]) : 12'd0;
    counter_selected <= in_counter;
    counter_high <= access_addr[2];
    accepted <= acceptable;
  end

  wire write = access & access_write & accepted;
  wire refuse = access & access_write & ~accepted;
  wire read = access & ~access_write;
  wire main_write = write & main_selected;
  wire apply = commit_pending & msg_boundary;

  // control and status
  always @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_flush <= 1'b0;
      commit_pending <= 1'b0;
      write_refused <= 1'b0;
      table_empty_seen <= 1'b1;
      cfg_applied <= 1'b0;
    end else begin
      table_empty_seen <= table_empty;
      cfg_applied <= apply;
      if (main_write & (word == 4'd0)) begin
        cfg_enable <= value[0];
        cfg_flush <= value[1];
      end
      if (apply) begin
        commit_pending <= 1'b0;
      end
      if (main_write & (word == 4'd0) & value[2]) begin
        commit_pending <= 1'b1;
      end
      if (read & main_selected & (word == 4'd1)) begin
        write_refused <= 1'b0;
      end
      if (refuse) begin
        write_refused <= 1'b1;
      end
    end
  end

  // direct settings
  always @(posedge clk) begin
    if (rst) begin
      cfg_tick_shift <= 6'd28;
      cfg_hash_seed <= 16'd0;
      cfg_idle_timeout <= 11'd960;
      cfg_active_timeout <= 11'd1920;
      cfg_obs_domain <= 32'd0;
    end else if (main_write) begin
      case (word)
        4'd2: cfg_tick_shift <= value[5:0];
        4'd3: cfg_hash_seed <= value[15:0];
        4'd4: cfg_idle_timeout <= value[10:0];
        4'd5: cfg_active_timeout <= value[10:0];
        4'd6: cfg_obs_domain <= value;
        default: ;
      endcase
    end
  end

  // shadowed message limits
  always @(posedge clk) begin
    if (rst) begin
      shadow_max_records <= 8'd46;
      shadow_max_age <= 16'd250;
      shadow_tmpl_msgs <= 16'd64;
      shadow_tmpl_sec <= 16'd0;
      shadow_tmpl_words <= 6'd0;
      shadow_data_set_id <= 16'd256;
    end else if (main_write) begin
      case (word)
        4'd7: shadow_max_records <= value[7:0];
        4'd8: shadow_max_age <= value[15:0];
        4'd9: shadow_tmpl_msgs <= value[15:0];
        4'd10: shadow_tmpl_sec <= value[15:0];
        4'd11: shadow_tmpl_words <= value[5:0];
        4'd12: shadow_data_set_id <= value[15:0];
        default: ;
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      cfg_max_records <= 8'd46;
      cfg_max_age <= 16'd250;
      cfg_tmpl_msgs <= 16'd64;
      cfg_tmpl_sec <= 16'd0;
      cfg_tmpl_words <= 6'd0;
      cfg_data_set_id <= 16'd256;
    end else if (apply) begin
      cfg_max_records <= shadow_max_records;
      cfg_max_age <= shadow_max_age;
      cfg_tmpl_msgs <= shadow_tmpl_msgs;
      cfg_tmpl_sec <= shadow_tmpl_sec;
      cfg_tmpl_words <= shadow_tmpl_words;
      cfg_data_set_id <= shadow_data_set_id;
    end
  end

  // template words, one clock gate per word and bank
  wire [31:0] template_value = rst ? 32'd0 : value;

  genvar j;
  generate
    for (j = 0; j < 32; j = j + 1) begin : template
      reg  [31:0] shadow;
      reg  [31:0] active;
      wire        shadow_clk;
      wire        active_clk;

      nel_clock_gate u_shadow_gate (
        .clk        (clk),
        .enable     (rst | (write & template_select[j])),
        .test_enable(test_mode),
        .gated_clk  (shadow_clk)
      );

      nel_clock_gate u_active_gate (
        .clk        (clk),
        .enable     (rst | apply),
        .test_enable(test_mode),
        .gated_clk  (active_clk)
      );

      always @(posedge shadow_clk) begin
        shadow <= template_value;
      end

      // the active word has no reset of its own. it copies the shadow word
      // during reset too, and that is zero from the second reset cycle on
      always @(posedge active_clk) begin
        active <= shadow;
      end

      assign template_shadow[32*j +: 32] = shadow;
      assign template_active[32*j +: 32] = active;
    end
  endgenerate

  // template words in 32-byte groups behind the 16-byte message header, zero from TMPL_WORDS on
  wire [31:0]   template_used = (cfg_tmpl_words[5] ? 32'hffffffff : ((32'd1 << cfg_tmpl_words[4:0]) - 32'd1));
  wire [1023:0] template_masked;

  genvar w;
  generate
    for (w = 0; w < 32; w = w + 1) begin : template_mask
      assign template_masked[32*w +: 32] = template_active[32*w +: 32] & {32{template_used[w]}};
    end
  endgenerate

  always @(*) begin
    case (tmpl_addr)
      3'd0: tmpl_data = {template_masked[127:0], 128'd0};
      3'd1: tmpl_data = template_masked[383:128];
      3'd2: tmpl_data = template_masked[639:384];
      3'd3: tmpl_data = template_masked[895:640];
      3'd4: tmpl_data = {128'd0, template_masked[1023:896]};
      default: tmpl_data = 256'd0;
    endcase
  end

  // counter increments, registered to keep the sources off the adders
  always @(posedge clk) begin
    if (rst) begin
      step <= 22'd0;
      level <= 10'd0;
    end else begin
      step <= {1'b0, cnt_templates, 1'b0, cnt_messages, 1'b0, cnt_dropped, cnt_records,
               1'b0, cnt_expiries, 1'b0, cnt_evictions, 1'b0, cnt_inserts, 1'b0, cnt_hits,
               1'b0, cnt_deletes, 1'b0, cnt_creates, 1'b0, cnt_events};
      level <= spill_level;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      snapshot_due <= 1'b0;
    end else begin
      snapshot_due <= read & counter_selected & ~counter_high;
    end
  end

  // the carry into the high half is registered, so the high half is
  // complete one cycle after a low word read and the snapshot is taken then
  genvar k;
  generate
    for (k = 0; k < COUNTERS; k = k + 1) begin : counter
      reg  [31:0] low;
      reg         carry;
      reg  [15:0] high;
      reg  [15:0] snapshot;
      wire [32:0] sum = {1'b0, low} + {31'd0, step[2*k +: 2]};

      always @(posedge clk) begin
        if (rst) begin
          low <= 32'd0;
          carry <= 1'b0;
          high <= 16'd0;
          snapshot <= 16'd0;
        end else begin
          low <= sum[31:0];
          carry <= sum[32];
          high <= high + {15'd0, carry};
          if (snapshot_due & counter_select[k]) begin
            snapshot <= high;
          end
        end
      end

      assign counter_low[32*k +: 32] = low;
      assign counter_snapshot[16*k +: 16] = snapshot;
    end
  endgenerate

  // spill high-water
  always @(posedge clk) begin
    if (rst) begin
      high_water <= 10'd0;
    end else if (level > high_water) begin
      high_water <= level;
    end
  end

  assign counter_low[32*11 +: 32] = {22'd0, high_water};
  assign counter_snapshot[16*11 +: 16] = 16'd0;

  // read data
  always @(*) begin
    main_word = 32'd0;
    case (word)
      4'd0: main_word = {30'd0, cfg_flush, cfg_enable};
      4'd1: main_word = {29'd0, write_refused, commit_pending, table_empty_seen};
      4'd2: main_word = {26'd0, cfg_tick_shift};
      4'd3: main_word = {16'd0, cfg_hash_seed};
      4'd4: main_word = {21'd0, cfg_idle_timeout};
      4'd5: main_word = {21'd0, cfg_active_timeout};
      4'd6: main_word = cfg_obs_domain;
      4'd7: main_word = {24'd0, shadow_max_records};
      4'd8: main_word = {16'd0, shadow_max_age};
      4'd9: main_word = {16'd0, shadow_tmpl_msgs};
      4'd10: main_word = {16'd0, shadow_tmpl_sec};
      4'd11: main_word = {26'd0, shadow_tmpl_words};
      4'd12: main_word = {16'd0, shadow_data_set_id};
      default: main_word = 32'd0;
    endcase
  end

  integer i;

  always @(*) begin
    template_word = 32'd0;
    for (i = 0; i < 32; i = i + 1) begin
      template_word = template_word | (template_shadow[32*i +: 32] & {32{template_select[i]}});
    end
  end

  always @(*) begin
    counter_word = 32'd0;
    for (i = 0; i < 12; i = i + 1) begin
      if (counter_high) begin
        counter_word = counter_word | ({16'd0, counter_snapshot[16*i +: 16]} & {32{counter_select[i]}});
      end else begin
        counter_word = counter_word | (counter_low[32*i +: 32] & {32{counter_select[i]}});
      end
    end
  end

  always @(*) begin
    access_rdata = template_word | counter_word;
    if (main_selected) begin
      access_rdata = access_rdata | main_word;
    end
  end

endmodule
