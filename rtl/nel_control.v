module nel_control (
  input  wire        clk,
  input  wire        rst,
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        test_mode,

  input  wire        ring_i_vld,
  input  wire        ring_i_sop,
  input  wire [31:0] ring_i_data,
  output wire        ring_o_vld,
  output wire        ring_o_sop,
  output wire [31:0] ring_o_data,

  output wire        cfg_enable,
  output wire        cfg_flush,
  output wire [5:0]  cfg_tick_shift,
  output wire [15:0] cfg_hash_seed,
  output wire [10:0] cfg_idle_timeout,
  output wire [10:0] cfg_active_timeout,
  output wire [31:0] cfg_obs_domain,
  output wire [7:0]  cfg_max_records,
  output wire [15:0] cfg_max_age,
  output wire [15:0] cfg_tmpl_msgs,
  output wire [15:0] cfg_tmpl_sec,
  output wire [5:0]  cfg_tmpl_words,
  output wire [15:0] cfg_data_set_id,
  input  wire [2:0]  tmpl_addr,
  output wire [255:0] tmpl_data,
  input  wire        msg_boundary,
  output wire        cfg_applied,
  output wire        commit_pending,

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

  wire        ring_rst;
  wire        core_in_reset;
  wire        access_start;
  wire        access_start_write;
  wire [15:0] access_start_addr;
  wire [31:0] access_start_wdata;
  wire        access_busy;
  wire        read_done;
  wire [31:0] read_data;
  wire [15:0] request_addr;
  wire        access;
  wire        access_write;
  wire [15:0] access_addr;
  wire [31:0] access_wdata;
  wire [31:0] access_rdata;

  // ring domain resets
  nel_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n_async(ring_rst_n),
    .test_mode  (test_mode),
    .rst        (ring_rst)
  );

  nel_sync u_core_reset_sync (
    .clk     (ring_clk),
    .async_in(rst),
    .sync_out(core_in_reset)
  );

  nel_ring_node u_node (
    .ring_clk     (ring_clk),
    .ring_rst     (ring_rst),
    .core_in_reset(core_in_reset),
    .ring_i_vld   (ring_i_vld),
    .ring_i_sop   (ring_i_sop),
    .ring_i_data  (ring_i_data),
    .ring_o_vld   (ring_o_vld),
    .ring_o_sop   (ring_o_sop),
    .ring_o_data  (ring_o_data),
    .access_start (access_start),
    .access_write (access_start_write),
    .access_addr  (access_start_addr),
    .access_wdata (access_start_wdata),
    .access_busy  (access_busy),
    .read_done    (read_done),
    .read_data    (read_data),
    .request_addr (request_addr)
  );

  nel_cdc_handshake u_handshake (
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .start       (access_start),
    .start_write (access_start_write),
    .start_addr  (access_start_addr),
    .start_wdata (access_start_wdata),
    .busy        (access_busy),
    .read_done   (read_done),
    .read_data   (read_data),
    .request_addr(request_addr),
    .clk         (clk),
    .access      (access),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  nel_regs u_regs (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .access            (access),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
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
    .cnt_events        (cnt_events),
    .cnt_creates       (cnt_creates),
    .cnt_deletes       (cnt_deletes),
    .cnt_hits          (cnt_hits),
    .cnt_inserts       (cnt_inserts),
    .cnt_evictions     (cnt_evictions),
    .cnt_expiries      (cnt_expiries),
    .cnt_records       (cnt_records),
    .cnt_dropped       (cnt_dropped),
    .cnt_messages      (cnt_messages),
    .cnt_templates     (cnt_templates),
    .spill_level       (spill_level)
  );

endmodule
