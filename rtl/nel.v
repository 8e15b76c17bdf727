module nel #(
  parameter FWD_DEPTH = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ev_i_vld,
  input  wire [127:0] ev_i_data,
  input  wire [63:0]  tb_time,
  input  wire         test_mode,
  input  wire         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [7:0]   scan_out,

  output wire         ev_o_vld,
  output wire [127:0] ev_o_data,
  output wire [31:0]  ev_o_ticket,
  output wire         exp_tvalid,
  input  wire         exp_tready,
  output wire [255:0] exp_tdata,
  output wire [31:0]  exp_tkeep,
  output wire         exp_tlast,

  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         ring_i_vld,
  input  wire         ring_i_sop,
  input  wire [31:0]  ring_i_data,
  output wire         ring_o_vld,
  output wire         ring_o_sop,
  output wire [31:0]  ring_o_data
);

  // the window must match the write path, so an unsupported depth stops elaboration
  generate
    if (FWD_DEPTH < 4 || FWD_DEPTH > 8) begin : g_depth_check
      nel_fwd_depth_must_be_4_to_8 u_depth_check ();
    end
  endgenerate

  // chains are stitched by the flow
  assign scan_out = 8'd0;

  wire rst;
  wire test_enable = scan_en | test_mode;

  nel_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_async(rst_n),
    .test_mode  (test_mode),
    .rst        (rst)
  );

  // configuration
  wire        cfg_enable;
  wire        cfg_flush;
  wire [5:0]  cfg_tick_shift;
  wire [15:0] cfg_hash_seed;
  wire [10:0] cfg_idle_timeout;
  wire [10:0] cfg_active_timeout;
  wire [31:0] cfg_obs_domain;
  wire [7:0]  cfg_max_records;
  wire [15:0] cfg_max_age;
  wire [15:0] cfg_tmpl_msgs;
  wire [15:0] cfg_tmpl_sec;
  wire [5:0]  cfg_tmpl_words;
  wire [15:0] cfg_data_set_id;
  wire [2:0]  tmpl_addr;
  wire [255:0] tmpl_data;
  wire        msg_boundary;
  wire        cfg_applied;
  wire        commit_pending;

  // in stage
  wire         in_vld;
  wire [127:0] in_data;
  wire [63:0]  in_time;

  nel_ingress u_ingress (
    .clk      (clk),
    .rst      (rst),
    .ev_i_vld (ev_i_vld),
    .ev_i_data(ev_i_data),
    .tb_time  (tb_time),
    .in_vld   (in_vld),
    .in_data  (in_data),
    .in_time  (in_time)
  );

  // hsh stage
  wire        in_logged;
  wire [7:0]  in_index0;
  wire [7:0]  in_index1;
  wire        hsh_logged;
  wire        hsh_create;
  wire        hsh_delete;
  wire [7:0]  hsh_index0;
  wire [7:0]  hsh_index1;
  wire [11:0] hsh_tick;
  wire [63:0] hsh_time;

  nel_hash u_hash (
    .clk           (clk),
    .rst           (rst),
    .in_vld        (in_vld),
    .in_kind       (in_data[127:126]),
    .in_key        (in_data[111:64]),
    .in_time       (in_time),
    .cfg_enable    (cfg_enable),
    .cfg_hash_seed (cfg_hash_seed),
    .cfg_tick_shift(cfg_tick_shift),
    .in_logged     (in_logged),
    .in_index0     (in_index0),
    .in_index1     (in_index1),
    .hsh_logged    (hsh_logged),
    .hsh_create    (hsh_create),
    .hsh_delete    (hsh_delete),
    .hsh_index0    (hsh_index0),
    .hsh_index1    (hsh_index1),
    .hsh_tick      (hsh_tick),
    .hsh_time      (hsh_time)
  );

  // table
  wire         scan_go;
  wire [8:0]   scan_slot;
  wire [3:0]   wr_bank;
  wire [127:0] wr_entry;
  wire [3:0]   sw_bank;
  wire [27:0]  write_row;
  wire         sw_clear;
  wire [511:0] rd_data;

  nel_table u_table (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .in_logged  (in_logged),
    .in_index0  (in_index0),
    .in_index1  (in_index1),
    .scan_go    (scan_go),
    .scan_slot  (scan_slot),
    .wr_bank    (wr_bank),
    .wr_entry   (wr_entry),
    .sw_bank    (sw_bank),
    .sw_clear   (sw_clear),
    .write_row  (write_row),
    .rd_data    (rd_data)
  );

  // fwd stage and update window
  wire [79:0]                 rd_tag;
  wire [79:0]                 fwd_tag;
  wire [3:0]                  mrg_bank;
  wire [8:0]                  mrg_slot;
  wire [127:0]                mrg_entry;
  wire [31:0]                 mrg_ticket;
  wire                        scan_mrg_wrote;
  wire [3:0]                  scan_mrg_bank;
  wire [8:0]                  scan_mrg_slot;
  wire                        scan_mrg_clear;
  wire                        scan_fwd_read;
  wire [8:0]                  scan_fwd_slot;
  wire [11:0]                 rd_tick;
  wire                        fwd_logged;
  wire                        fwd_create;
  wire                        fwd_delete;
  wire [7:0]                  fwd_index0;
  wire [7:0]                  fwd_index1;
  wire [11:0]                 fwd_tick;
  wire [63:0]                 fwd_time;
  wire [127:0]                fwd_entry0;
  wire [127:0]                fwd_entry1;
  wire                        fwd_tag_match0;
  wire                        fwd_tag_match1;
  wire                        fwd_create_full0;
  wire                        fwd_create_full1;
  wire                        fwd_delete_full0;
  wire                        fwd_delete_full1;
  wire                        fwd_older;
  wire                        fwd_older_near0;
  wire                        fwd_older_near1;
  wire                        fwd_near0;
  wire                        fwd_near1;
  wire                        fwd_scan_near0;
  wire                        fwd_scan_near1;
  wire                        fwd_key_equal;
  wire [FWD_DEPTH-2:0]        win_wrote;
  wire [9*(FWD_DEPTH-1)-1:0]  win_slot;

  nel_forward #(
    .FWD_DEPTH(FWD_DEPTH)
  ) u_forward (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .hsh_logged      (hsh_logged),
    .hsh_create      (hsh_create),
    .hsh_delete      (hsh_delete),
    .hsh_index0      (hsh_index0),
    .hsh_index1      (hsh_index1),
    .hsh_tick        (hsh_tick),
    .hsh_time        (hsh_time),
    .rd_data         (rd_data),
    .rd_tag          (rd_tag),
    .fwd_tag         (fwd_tag),
    .mrg_bank        (mrg_bank),
    .mrg_slot        (mrg_slot),
    .mrg_entry       (mrg_entry),
    .scan_bank       (scan_mrg_bank),
    .scan_slot       (scan_mrg_slot),
    .scan_clear      (scan_mrg_clear),
    .scan_fwd_read   (scan_fwd_read),
    .scan_fwd_slot   (scan_fwd_slot),
    .rd_tick         (rd_tick),
    .fwd_logged      (fwd_logged),
    .fwd_create      (fwd_create),
    .fwd_delete      (fwd_delete),
    .fwd_index0      (fwd_index0),
    .fwd_index1      (fwd_index1),
    .fwd_tick        (fwd_tick),
    .fwd_time        (fwd_time),
    .fwd_entry0      (fwd_entry0),
    .fwd_entry1      (fwd_entry1),
    .fwd_tag_match0  (fwd_tag_match0),
    .fwd_tag_match1  (fwd_tag_match1),
    .fwd_create_full0(fwd_create_full0),
    .fwd_create_full1(fwd_create_full1),
    .fwd_delete_full0(fwd_delete_full0),
    .fwd_delete_full1(fwd_delete_full1),
    .fwd_older       (fwd_older),
    .fwd_older_near0 (fwd_older_near0),
    .fwd_older_near1 (fwd_older_near1),
    .fwd_near0       (fwd_near0),
    .fwd_near1       (fwd_near1),
    .fwd_scan_near0  (fwd_scan_near0),
    .fwd_scan_near1  (fwd_scan_near1),
    .fwd_key_equal   (fwd_key_equal),
    .win_wrote       (win_wrote),
    .win_slot        (win_slot),
    .wr_bank         (wr_bank),
    .wr_entry        (wr_entry),
    .sw_bank         (sw_bank),
    .sw_clear        (sw_clear),
    .write_row       (write_row)
  );

  // mrg stage
  wire         evict_vld;
  wire [255:0] evict_rec;
  wire         expire_vld;
  wire [255:0] expire_rec;
  wire         rq_room2;
  wire         table_empty;
  wire         cnt_creates;
  wire         cnt_deletes;
  wire         cnt_hits;
  wire         cnt_inserts;

  nel_merge u_merge (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .fwd_logged      (fwd_logged),
    .fwd_create      (fwd_create),
    .fwd_delete      (fwd_delete),
    .fwd_index0      (fwd_index0),
    .fwd_index1      (fwd_index1),
    .fwd_tick        (fwd_tick),
    .fwd_time        (fwd_time),
    .fwd_tag         (fwd_tag),
    .fwd_entry0      (fwd_entry0),
    .fwd_entry1      (fwd_entry1),
    .fwd_tag_match0  (fwd_tag_match0),
    .fwd_tag_match1  (fwd_tag_match1),
    .fwd_create_full0(fwd_create_full0),
    .fwd_create_full1(fwd_create_full1),
    .fwd_delete_full0(fwd_delete_full0),
    .fwd_delete_full1(fwd_delete_full1),
    .fwd_older       (fwd_older),
    .fwd_older_near0 (fwd_older_near0),
    .fwd_older_near1 (fwd_older_near1),
    .fwd_near0       (fwd_near0),
    .fwd_near1       (fwd_near1),
    .fwd_scan_near0  (fwd_scan_near0),
    .fwd_scan_near1  (fwd_scan_near1),
    .fwd_key_equal   (fwd_key_equal),
    .scan_wrote      (scan_mrg_wrote),
    .scan_clear      (scan_mrg_clear),
    .expire_vld      (expire_vld),
    .cfg_tick_shift  (cfg_tick_shift),
    .mrg_bank        (mrg_bank),
    .mrg_slot        (mrg_slot),
    .mrg_entry       (mrg_entry),
    .mrg_ticket      (mrg_ticket),
    .evict_vld       (evict_vld),
    .evict_rec       (evict_rec),
    .table_empty     (table_empty),
    .cnt_creates     (cnt_creates),
    .cnt_deletes     (cnt_deletes),
    .cnt_hits        (cnt_hits),
    .cnt_inserts     (cnt_inserts)
  );

  nel_scanner #(
    .FWD_DEPTH(FWD_DEPTH)
  ) u_scanner (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (test_enable),
    .in_logged         (in_logged),
    .in_bank0          (in_index0[0]),
    .in_bank1          (in_index1[0]),
    .scan_go           (scan_go),
    .scan_slot         (scan_slot),
    .rd_data           (rd_data),
    .rd_tick           (rd_tick),
    .fwd_time          (fwd_time),
    .fwd_index0        (fwd_index0),
    .fwd_index1        (fwd_index1),
    .win_wrote         (win_wrote),
    .win_slot          (win_slot),
    .cfg_flush         (cfg_flush),
    .cfg_idle_timeout  (cfg_idle_timeout),
    .cfg_active_timeout(cfg_active_timeout),
    .cfg_tick_shift    (cfg_tick_shift),
    .rq_room2          (rq_room2),
    .fwd_read          (scan_fwd_read),
    .fwd_slot          (scan_fwd_slot),
    .mrg_wrote         (scan_mrg_wrote),
    .mrg_bank          (scan_mrg_bank),
    .mrg_slot          (scan_mrg_slot),
    .mrg_clear         (scan_mrg_clear),
    .expire_vld        (expire_vld),
    .expire_rec        (expire_rec)
  );

  // east
  nel_passthru u_passthru (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .in_vld     (in_vld),
    .in_data    (in_data),
    .mrg_ticket (mrg_ticket),
    .rd_tag     (rd_tag),
    .fwd_tag    (fwd_tag),
    .ev_o_vld   (ev_o_vld),
    .ev_o_data  (ev_o_data),
    .ev_o_ticket(ev_o_ticket)
  );

  // export
  wire [1:0] cnt_records;
  wire       cnt_dropped;
  wire       cnt_messages;
  wire       cnt_templates;
  wire [9:0] spill_level;

  nel_export u_export (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .now_time       (in_time),
    .evict_vld      (evict_vld),
    .evict_rec      (evict_rec),
    .expire_vld     (expire_vld),
    .expire_rec     (expire_rec),
    .rq_room2       (rq_room2),
    .cfg_enable     (cfg_enable),
    .cfg_obs_domain (cfg_obs_domain),
    .cfg_max_records(cfg_max_records),
    .cfg_max_age    (cfg_max_age),
    .cfg_tmpl_msgs  (cfg_tmpl_msgs),
    .cfg_tmpl_sec   (cfg_tmpl_sec),
    .cfg_tmpl_words (cfg_tmpl_words),
    .cfg_data_set_id(cfg_data_set_id),
    .tmpl_addr      (tmpl_addr),
    .tmpl_data      (tmpl_data),
    .msg_boundary   (msg_boundary),
    .cfg_applied    (cfg_applied),
    .commit_pending (commit_pending),
    .exp_tvalid     (exp_tvalid),
    .exp_tready     (exp_tready),
    .exp_tdata      (exp_tdata),
    .exp_tkeep      (exp_tkeep),
    .exp_tlast      (exp_tlast),
    .cnt_records    (cnt_records),
    .cnt_dropped    (cnt_dropped),
    .cnt_messages   (cnt_messages),
    .cnt_templates  (cnt_templates),
    .spill_level    (spill_level)
  );

  // register ring
  nel_control u_control (
    .clk               (clk),
    .rst               (rst),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .ring_i_vld        (ring_i_vld),
    .ring_i_sop        (ring_i_sop),
    .ring_i_data       (ring_i_data),
    .ring_o_vld        (ring_o_vld),
    .ring_o_sop        (ring_o_sop),
    .ring_o_data       (ring_o_data),
    .cfg_enable        (cfg_enable),
    .cfg_flush         (cfg_flush),
    .cfg_tick_shift    (cfg_tick_shift),
    .cfg_hash_seed     (cfg_hash_seed),
    .cfg_idle_timeout  (cfg_idle_timeout),
    .cfg_active_timeout(cfg_active_timeout),
    .cfg_obs_domain    (cfg_obs_domain),
    .cfg_max_records   (cfg_max_records),
    .cfg_max_age       (cfg_max_age),
    .cfg_tmpl_msgs     (cfg_tmpl_msgs),
    .cfg_tmpl_sec      (cfg_tmpl_sec),
    .cfg_tmpl_words    (cfg_tmpl_words),
    .cfg_data_set_id   (cfg_data_set_id),
    .tmpl_addr         (tmpl_addr),
    .tmpl_data         (tmpl_data),
    .msg_boundary      (msg_boundary),
    .cfg_applied       (cfg_applied),
    .commit_pending    (commit_pending),
    .table_empty       (table_empty),
    .cnt_events        (in_vld),
    .cnt_creates       (cnt_creates),
    .cnt_deletes       (cnt_deletes),
    .cnt_hits          (cnt_hits),
    .cnt_inserts       (cnt_inserts),
    .cnt_evictions     (evict_vld),
    .cnt_expiries      (expire_vld),
    .cnt_records       (cnt_records),
    .cnt_dropped       (cnt_dropped),
    .cnt_messages      (cnt_messages),
    .cnt_templates     (cnt_templates),
    .spill_level       (spill_level)
  );

endmodule
