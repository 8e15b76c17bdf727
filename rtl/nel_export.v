module nel_export (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [63:0]  now_time,

  input  wire         evict_vld,
  input  wire [255:0] evict_rec,
  input  wire         expire_vld,
  input  wire [255:0] expire_rec,
  output wire         rq_room2,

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

  output wire         exp_tvalid,
  input  wire         exp_tready,
  output wire [255:0] exp_tdata,
  output wire [31:0]  exp_tkeep,
  output wire         exp_tlast,

  output wire [1:0]   cnt_records,
  output wire         cnt_dropped,
  output wire         cnt_messages,
  output wire         cnt_templates,
  output wire [9:0]   spill_level
);

  wire         test_enable = scan_en | test_mode;

  wire [3:0]   queue_count;
  wire [255:0] queue_head0;
  wire [255:0] queue_head1;
  wire [1:0]   queue_take;

  wire [1:0]   write_valid;
  wire [15:0]  write_row;
  wire [511:0] write_data;
  wire [1:0]   write_grant;
  wire         write_priority;
  wire [9:0]   commit_ptr;
  wire [1:0]   read_freed;
  wire [1:0]   read_valid;
  wire [3:0]   read_slot;
  wire [511:0] read_data;
  wire         beat_taken;

  nel_record_queue u_queue (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .evict_vld  (evict_vld),
    .evict_rec  (evict_rec),
    .expire_vld (expire_vld),
    .expire_rec (expire_rec),
    .room2      (rq_room2),
    .take       (queue_take),
    .count      (queue_count),
    .head0      (queue_head0),
    .head1      (queue_head1),
    .cnt_records(cnt_records),
    .cnt_dropped(cnt_dropped)
  );

  nel_packer u_packer (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .now_sec        (now_time[63:32]),
    .queue_count    (queue_count),
    .queue_head0    (queue_head0),
    .queue_head1    (queue_head1),
    .queue_take     (queue_take),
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
    .write_valid    (write_valid),
    .write_row      (write_row),
    .write_data     (write_data),
    .write_grant    (write_grant),
    .read_freed     (read_freed),
    .commit_ptr     (commit_ptr),
    .write_priority (write_priority),
    .cnt_messages   (cnt_messages),
    .cnt_templates  (cnt_templates),
    .spill_level    (spill_level)
  );

  nel_spill u_spill (
    .clk           (clk),
    .rst           (rst),
    .write_valid   (write_valid),
    .write_row     (write_row),
    .write_data    (write_data),
    .write_grant   (write_grant),
    .write_priority(write_priority),
    .commit_ptr    (commit_ptr),
    .read_freed    (read_freed),
    .beat_taken    (beat_taken),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .read_data     (read_data)
  );

  nel_drain u_drain (
    .clk       (clk),
    .rst       (rst),
    .read_valid(read_valid),
    .read_slot (read_slot),
    .read_data (read_data),
    .beat_taken(beat_taken),
    .exp_tvalid(exp_tvalid),
    .exp_tready(exp_tready),
    .exp_tdata (exp_tdata),
    .exp_tkeep (exp_tkeep),
    .exp_tlast (exp_tlast)
  );

endmodule
