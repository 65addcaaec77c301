// Hollandite-INV top level
module hollandite_inv
  import inv_pkg::*;
#(
  parameter int WINDOWS_PER_PORT = 1
) (
  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Request in
  input  logic         req_in_valid,
  output logic         req_in_ready,
  input  logic [255:0] req_in_data,

  // Invalidate out
  output logic         inv_out_valid,
  input  logic         inv_out_ready,
  output logic [255:0] inv_out_data,
  output logic [4:0]   inv_out_port,

  // Posted-drain counts
  input  logic [383:0] pd_count,

  // Completion in
  input  logic         cpl_in_valid,
  output logic         cpl_in_ready,
  input  logic [255:0] cpl_in_data,

  // Completion out
  output logic         cpl_out_valid,
  input  logic         cpl_out_ready,
  output logic [127:0] cpl_out_data,

  // Register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  // Timebase
  input  logic         tb_clk,
  input  logic         tb_rst_n,

  // Scan
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // Domain resets
  logic core_rst;
  logic ring_rst;
  logic tb_rst;

  // Request path
  logic     fifo_space;
  logic     fifo_wr_valid;
  inv_req_t fifo_wr_req;
  logic     fifo_wr_pending;
  logic     fifo_rd_ready;
  logic     fifo_rd_en;
  inv_req_t fifo_rd_req;
  logic     fifo_empty;
  logic     event_request;
  logic     event_malformed;

  // Register ring access
  logic        ring_access_req;
  logic        ring_access_write;
  logic [15:0] ring_access_addr;
  logic [31:0] ring_access_wdata;
  logic        ring_access_ack;
  logic [31:0] ring_access_rdata;
  logic        core_in_reset;

  // Windows
  logic        windows_ready;
  logic        commit_valid;
  logic [4:0]  commit_port;
  logic [1:0]  commit_window;
  logic [43:0] stage_base;
  logic [43:0] stage_limit;
  logic        stage_enable;

  // Tag engine interface
  logic        tgt_valid;
  logic        tgt_ready;
  logic [31:0] tgt_mask;
  inv_req_t    tgt_req;
  logic [15:0] cfg_timeout_interval;
  logic [15:0] cfg_quiet_interval;
  logic [15:0] cfg_function_id;
  logic [15:0] tb_count;
  logic        tb_tick;
  logic        tb_in_reset;
  inv_events_t events;
  logic        log_valid;
  inv_log_t    log_entry;
  logic        quiet_active;
  logic        tags_idle;

  // Synchronize the resets
  inv_reset_sync u_core_rst_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  inv_reset_sync u_ring_rst_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst      (ring_rst)
  );

  inv_reset_sync u_tb_rst_sync (
    .clk      (tb_clk),
    .rst_n_in (tb_rst_n),
    .rst      (tb_rst)
  );

  // Request in
  req_rx u_req_rx (
    .clk             (core_clk),
    .rst             (core_rst),
    .req_in_valid    (req_in_valid),
    .req_in_ready    (req_in_ready),
    .req_in_data     (req_in_data),
    .fifo_space      (fifo_space),
    .fifo_wr_valid   (fifo_wr_valid),
    .fifo_wr_req     (fifo_wr_req),
    .pending         (fifo_wr_pending),
    .event_request   (event_request),
    .event_malformed (event_malformed)
  );

  req_fifo u_req_fifo (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .wr_valid      (fifo_wr_valid),
    .wr_req        (fifo_wr_req),
    .wr_pending    (fifo_wr_pending),
    .space         (fifo_space),
    .windows_ready (windows_ready),
    .rd_ready      (fifo_rd_ready),
    .rd_en         (fifo_rd_en),
    .rd_req        (fifo_rd_req),
    .empty         (fifo_empty)
  );

  window_array #(
    .WINDOWS_PER_PORT (WINDOWS_PER_PORT)
  ) u_window_array (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .fifo_rd_ready (fifo_rd_ready),
    .fifo_rd_en    (fifo_rd_en),
    .fifo_rd_req   (fifo_rd_req),
    .commit_valid  (commit_valid),
    .commit_port   (commit_port),
    .commit_window (commit_window),
    .stage_base    (stage_base),
    .stage_limit   (stage_limit),
    .stage_enable  (stage_enable),
    .tgt_valid     (tgt_valid),
    .tgt_ready     (tgt_ready),
    .tgt_mask      (tgt_mask),
    .tgt_req       (tgt_req)
  );

  // Registers and the ring
  regs u_regs (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .ring_access_req      (ring_access_req),
    .ring_access_write    (ring_access_write),
    .ring_access_addr     (ring_access_addr),
    .ring_access_wdata    (ring_access_wdata),
    .ring_access_ack      (ring_access_ack),
    .ring_access_rdata    (ring_access_rdata),
    .core_in_reset        (core_in_reset),
    .windows_ready        (windows_ready),
    .cfg_timeout_interval (cfg_timeout_interval),
    .cfg_quiet_interval   (cfg_quiet_interval),
    .cfg_function_id      (cfg_function_id),
    .commit_valid         (commit_valid),
    .commit_port          (commit_port),
    .commit_window        (commit_window),
    .stage_base           (stage_base),
    .stage_limit          (stage_limit),
    .stage_enable         (stage_enable),
    .quiet_active         (quiet_active),
    .tb_in_reset          (tb_in_reset),
    .fifo_empty           (fifo_empty),
    .tags_idle            (tags_idle),
    .event_request        (event_request),
    .event_malformed      (event_malformed),
    .events               (events),
    .log_valid            (log_valid),
    .log_entry            (log_entry)
  );

  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .access_req     (ring_access_req),
    .access_write   (ring_access_write),
    .access_addr    (ring_access_addr),
    .access_wdata   (ring_access_wdata),
    .access_ack     (ring_access_ack),
    .access_rdata   (ring_access_rdata),
    .core_in_reset  (core_in_reset)
  );

  // Timebase
  timebase u_timebase (
    .tb_clk      (tb_clk),
    .tb_rst      (tb_rst),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .tb_count    (tb_count),
    .tb_tick     (tb_tick),
    .tb_in_reset (tb_in_reset)
  );

  // Tag engine
  logic          init_valid;
  logic [7:0]    init_tag;
  logic [31:0]   init_mask;
  logic [15:0]   init_requester_id;
  logic [4:0]    init_host_itag;
  logic          init_ready;
  logic          issue_req_valid;
  logic [7:0]    issue_req_tag;
  logic [31:0]   issue_req_mask;
  inv_req_t      issue_req_data;
  logic          issue_req_ready;
  logic          empty_valid;
  logic [15:0]   empty_requester_id;
  logic [4:0]    empty_host_itag;
  logic          cpl_stop;
  logic          desc_read_valid;
  logic [7:0]    desc_read_tag;
  inv_req_t      desc_read_req;
  logic          done0_valid;
  logic [7:0]    done0_tag;
  logic [15:0]   done0_requester_id;
  logic [4:0]    done0_host_itag;
  logic          done0_timed_out;
  logic          done1_valid;
  logic [7:0]    done1_tag;
  logic [15:0]   done1_requester_id;
  logic [4:0]    done1_host_itag;
  logic          done1_timed_out;
  logic          reissue_valid;
  logic [7:0]    reissue_tag;
  logic [4:0]    reissue_port;
  logic [4:0]    reissue_itag;
  logic          reissue_ready;
  logic          release0_valid;
  logic [4:0]    release0_port;
  logic [4:0]    release0_itag;
  logic          release0_quarantine;
  logic          release1_valid;
  logic [4:0]    release1_port;
  logic [4:0]    release1_itag;
  logic          release1_quarantine;
  logic          map_write_valid;
  logic [4:0]    map_write_port;
  logic [4:0]    map_write_itag;
  logic [7:0]    map_write_tag;
  logic [1023:0] itag_busy;
  logic [4:0]    check_port;
  logic [4:0]    check_itag;
  logic          check_quarantined;
  logic          quarantine_reserve;
  logic          quarantine_room;
  logic          map_hold;
  logic [7:0]    reissue_check_tag;
  logic          reissue_check_hit;
  logic          sent_valid;
  logic [7:0]    sent_tag;
  logic          sent_reissue;
  logic          timeout_mask_read_valid;
  logic [7:0]    timeout_mask_read_tag;
  logic          timeout_mask_read_grant;
  logic [31:0]   timeout_mask_read_pending;
  logic [2:0]    timeout_mask_read_interval;
  logic          timeout_mask_write_valid;
  logic [7:0]    timeout_mask_write_tag;
  logic [2:0]    timeout_mask_write_interval;
  logic          timeout_mask_write_grant;
  logic          timeout_map_read_valid;
  logic [4:0]    timeout_map_read_port;
  logic [3:0]    timeout_map_read_word;
  logic          timeout_map_read_grant;
  logic [15:0]   timeout_map_read_tags;
  logic          timeout_op_valid;
  logic          timeout_op_drop;
  logic [7:0]    timeout_op_tag;
  logic [4:0]    timeout_op_port;
  logic [4:0]    timeout_op_itag;
  logic [1:0]    timeout_op_count;
  logic          timeout_op_accept;
  logic          timeout_result_valid;
  logic          timeout_result_effect;
  logic          timeout_result_parked;
  logic          timeout_result_retry;


  // Allocation, descriptors and the empty-mask path
  scoreboard u_scoreboard (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .tgt_valid          (tgt_valid),
    .tgt_ready          (tgt_ready),
    .tgt_mask           (tgt_mask),
    .tgt_req            (tgt_req),
    .init_valid         (init_valid),
    .init_tag           (init_tag),
    .init_mask          (init_mask),
    .init_requester_id  (init_requester_id),
    .init_host_itag     (init_host_itag),
    .init_ready         (init_ready),
    .issue_valid        (issue_req_valid),
    .issue_tag          (issue_req_tag),
    .issue_mask         (issue_req_mask),
    .issue_req          (issue_req_data),
    .issue_ready        (issue_req_ready),
    .empty_valid        (empty_valid),
    .empty_requester_id (empty_requester_id),
    .empty_host_itag    (empty_host_itag),
    .cpl_stop           (cpl_stop),
    .desc_read_valid    (desc_read_valid),
    .desc_read_tag      (desc_read_tag),
    .desc_read_req      (desc_read_req),
    .free0_valid        (done0_valid),
    .free0_tag          (done0_tag),
    .free1_valid        (done1_valid),
    .free1_tag          (done1_tag),
    .tags_idle          (tags_idle)
  );

  // Issue and ITAG free maps
  issue u_issue (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .cfg_quiet_interval  (cfg_quiet_interval),
    .cfg_function_id     (cfg_function_id),
    .tb_tick             (tb_tick),
    .req_valid           (issue_req_valid),
    .req_ready           (issue_req_ready),
    .req_tag             (issue_req_tag),
    .req_mask            (issue_req_mask),
    .req_data            (issue_req_data),
    .reissue_valid       (reissue_valid),
    .reissue_tag         (reissue_tag),
    .reissue_port        (reissue_port),
    .reissue_itag        (reissue_itag),
    .reissue_ready       (reissue_ready),
    .desc_read_valid     (desc_read_valid),
    .desc_read_tag       (desc_read_tag),
    .desc_read_req       (desc_read_req),
    .release0_valid      (release0_valid),
    .release0_port       (release0_port),
    .release0_itag       (release0_itag),
    .release0_quarantine (release0_quarantine),
    .release1_valid      (release1_valid),
    .release1_port       (release1_port),
    .release1_itag       (release1_itag),
    .release1_quarantine (release1_quarantine),
    .quarantine_reserve  (quarantine_reserve),
    .cpl_in_ready        (cpl_in_ready),
    .quarantine_room     (quarantine_room),
    .check_port          (check_port),
    .check_itag          (check_itag),
    .check_quarantined   (check_quarantined),
    .map_hold            (map_hold),
    .reissue_check_tag   (reissue_check_tag),
    .reissue_check_hit   (reissue_check_hit),
    .map_write_valid     (map_write_valid),
    .map_write_port      (map_write_port),
    .map_write_itag      (map_write_itag),
    .map_write_tag       (map_write_tag),
    .itag_busy           (itag_busy),
    .sent_valid          (sent_valid),
    .sent_tag            (sent_tag),
    .sent_reissue        (sent_reissue),
    .inv_out_valid       (inv_out_valid),
    .inv_out_ready       (inv_out_ready),
    .inv_out_data        (inv_out_data),
    .inv_out_port        (inv_out_port),
    .quiet_active        (quiet_active),
    .event_issue         (events.issue),
    .event_reissue       (events.reissue)
  );

  // Acknowledgement collector and mask merge
  collector u_collector (
    .clk                         (core_clk),
    .rst                         (core_rst),
    .scan_en                     (scan_en),
    .cpl_in_valid                (cpl_in_valid),
    .cpl_in_ready                (cpl_in_ready),
    .map_hold                    (map_hold),
    .cpl_in_data                 (cpl_in_data),
    .pd_count                    (pd_count),
    .init_valid                  (init_valid),
    .init_tag                    (init_tag),
    .init_mask                   (init_mask),
    .init_requester_id           (init_requester_id),
    .init_host_itag              (init_host_itag),
    .init_ready                  (init_ready),
    .itag_busy                   (itag_busy),
    .check_port                  (check_port),
    .check_itag                  (check_itag),
    .check_quarantined           (check_quarantined),
    .quarantine_reserve          (quarantine_reserve),
    .quarantine_room             (quarantine_room),
    .map_write_valid             (map_write_valid),
    .map_write_port              (map_write_port),
    .map_write_itag              (map_write_itag),
    .map_write_tag               (map_write_tag),
    .release0_valid              (release0_valid),
    .release0_port               (release0_port),
    .release0_itag               (release0_itag),
    .release0_quarantine         (release0_quarantine),
    .release1_valid              (release1_valid),
    .release1_port               (release1_port),
    .release1_itag               (release1_itag),
    .release1_quarantine         (release1_quarantine),
    .reissue_valid               (reissue_valid),
    .reissue_tag                 (reissue_tag),
    .reissue_port                (reissue_port),
    .reissue_itag                (reissue_itag),
    .reissue_ready               (reissue_ready),
    .done0_valid                 (done0_valid),
    .done0_tag                   (done0_tag),
    .done0_requester_id          (done0_requester_id),
    .done0_host_itag             (done0_host_itag),
    .done0_timed_out             (done0_timed_out),
    .done1_valid                 (done1_valid),
    .done1_tag                   (done1_tag),
    .done1_requester_id          (done1_requester_id),
    .done1_host_itag             (done1_host_itag),
    .done1_timed_out             (done1_timed_out),
    .cpl_stop                    (cpl_stop),
    .timeout_mask_read_valid     (timeout_mask_read_valid),
    .timeout_mask_read_tag       (timeout_mask_read_tag),
    .timeout_mask_read_grant     (timeout_mask_read_grant),
    .timeout_mask_read_pending   (timeout_mask_read_pending),
    .timeout_mask_read_interval  (timeout_mask_read_interval),
    .timeout_mask_write_valid    (timeout_mask_write_valid),
    .timeout_mask_write_tag      (timeout_mask_write_tag),
    .timeout_mask_write_interval (timeout_mask_write_interval),
    .timeout_mask_write_grant    (timeout_mask_write_grant),
    .timeout_map_read_valid      (timeout_map_read_valid),
    .timeout_map_read_port       (timeout_map_read_port),
    .timeout_map_read_word       (timeout_map_read_word),
    .timeout_map_read_grant      (timeout_map_read_grant),
    .timeout_map_read_tags       (timeout_map_read_tags),
    .timeout_op_valid            (timeout_op_valid),
    .timeout_op_drop             (timeout_op_drop),
    .timeout_op_tag              (timeout_op_tag),
    .timeout_op_port             (timeout_op_port),
    .timeout_op_itag             (timeout_op_itag),
    .timeout_op_count            (timeout_op_count),
    .timeout_op_accept           (timeout_op_accept),
    .timeout_result_valid        (timeout_result_valid),
    .timeout_result_effect       (timeout_result_effect),
    .timeout_result_parked       (timeout_result_parked),
    .timeout_result_retry        (timeout_result_retry),
    .event_ack                   (events.ack),
    .event_ack_dropped           (events.ack_dropped),
    .event_cpl_malformed         (events.cpl_malformed)
  );

  // Upstream completions
  cpl_tx u_cpl_tx (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .cfg_function_id    (cfg_function_id),
    .done0_valid        (done0_valid),
    .done0_requester_id (done0_requester_id),
    .done0_host_itag    (done0_host_itag),
    .done0_timed_out    (done0_timed_out),
    .done1_valid        (done1_valid),
    .done1_requester_id (done1_requester_id),
    .done1_host_itag    (done1_host_itag),
    .done1_timed_out    (done1_timed_out),
    .empty_valid        (empty_valid),
    .empty_requester_id (empty_requester_id),
    .empty_host_itag    (empty_host_itag),
    .cpl_stop           (cpl_stop),
    .cpl_out_valid      (cpl_out_valid),
    .cpl_out_ready      (cpl_out_ready),
    .cpl_out_data       (cpl_out_data),
    .event_cpl_sent     (events.cpl_sent)
  );

  // Ages, reissues and drops
  timeout u_timeout (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .cfg_timeout_interval (cfg_timeout_interval),
    .tb_tick              (tb_tick),
    .sent_valid           (sent_valid),
    .sent_tag             (sent_tag),
    .sent_reissue         (sent_reissue),
    .done0_valid          (done0_valid),
    .done0_tag            (done0_tag),
    .done1_valid          (done1_valid),
    .done1_tag            (done1_tag),
    .itag_busy            (itag_busy),
    .mask_read_valid      (timeout_mask_read_valid),
    .mask_read_tag        (timeout_mask_read_tag),
    .mask_read_grant      (timeout_mask_read_grant),
    .mask_read_pending    (timeout_mask_read_pending),
    .mask_read_interval   (timeout_mask_read_interval),
    .mask_write_valid     (timeout_mask_write_valid),
    .mask_write_tag       (timeout_mask_write_tag),
    .mask_write_interval  (timeout_mask_write_interval),
    .mask_write_grant     (timeout_mask_write_grant),
    .map_read_valid       (timeout_map_read_valid),
    .map_read_port        (timeout_map_read_port),
    .map_read_word        (timeout_map_read_word),
    .map_read_grant       (timeout_map_read_grant),
    .map_read_tags        (timeout_map_read_tags),
    .op_valid             (timeout_op_valid),
    .op_drop              (timeout_op_drop),
    .op_tag               (timeout_op_tag),
    .op_port              (timeout_op_port),
    .op_itag              (timeout_op_itag),
    .op_count             (timeout_op_count),
    .op_accept            (timeout_op_accept),
    .result_valid         (timeout_result_valid),
    .result_effect        (timeout_result_effect),
    .result_parked        (timeout_result_parked),
    .result_retry         (timeout_result_retry),
    .reissue_check_tag    (reissue_check_tag),
    .reissue_check_hit    (reissue_check_hit),
    .quarantine_room      (quarantine_room),
    .log_valid            (log_valid),
    .log_entry            (log_entry),
    .event_timeout        (events.timeout),
    .event_late_drain     (events.late_drain)
  );


  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
