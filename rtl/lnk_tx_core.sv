// Transmit cluster: injection, destination table, window, timer scan, resend, release and egress.
module lnk_tx_core
  import lnk_pkg::*;
#(
  parameter int DESTS = 64
) (
  input  logic                clk,
  input  logic                rst_n,             // core reset, synchronized

  // CONFIGURATION, COMMANDS, STATUS
  // The receive fields of the configuration are not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  cmd_t                cmd,
  output tx_evt_t             evt,
  output logic [TIME_W-1:0]   time_now,
  output logic [63:0]         failed,

  // FROM RECEIVE
  input  logic                rx_ctl_valid,
  input  ctl_t                rx_ctl,
  input  logic                ack_req_valid,
  input  ctl_t                ack_req,
  output logic                ack_req_ready,

  // PHY TRANSMIT
  output logic [255:0]        phy_tx_data,
  output logic                phy_tx_valid,
  input  logic                phy_tx_ready,

  // FABRIC INJECTION
  input  logic [255:0]        fab_in_data,
  input  logic [DEST_W-1:0]   fab_in_chip,
  input  logic [LEN_W-1:0]    fab_in_len,
  input  logic                fab_in_valid,
  output logic                fab_in_ready
);

  localparam int INDEX_W = $clog2(DESTS);
  localparam int SLOT_W  = $clog2(WINDOW_FLITS / DESTS);
  localparam int PTR_W   = SLOT_W + 1;

  // INJECTION PORT
  logic               inj_load;
  logic [INDEX_W-1:0] inj_dest;
  logic [LEN_W-1:0]   inj_len;
  logic               inj_grant;
  logic               inj_offer;
  logic               inj_room;
  logic               inj_failed;
  logic               inj_need_offer;
  logic [SLOT_W-1:0]  inj_slot;
  logic [SEQ_W-1:0]   inj_seq;
  logic               inj_path;

  // RELEASE PORT
  logic               rel_load;
  logic [INDEX_W-1:0] rel_dest;
  logic               rel_free;
  logic [PTR_W-1:0]   rel_head;
  logic [SEQ_W-1:0]   rel_head_seq;
  logic               rel_busy;
  logic               rel_accept;
  logic [SEQ_W-1:0]   rel_seq;
  logic               rel_sync_req;
  logic               rel_discard;
  logic               rel_resync;
  logic [PTR_W-1:0]   rel_rd_head;
  logic [PTR_W-1:0]   rel_rd_tail;
  logic [SEQ_W-1:0]   rel_rd_head_seq;
  logic [SEQ_W-1:0]   rel_rd_next_seq;

  // TIMER PORT
  logic               tmr_advance;
  logic [PTR_W-1:0]   tmr_slot;
  logic               tmr_done;
  logic [PTR_W-1:0]   tmr_rd_head;
  logic [PTR_W-1:0]   tmr_rd_tail;
  logic [SEQ_W-1:0]   tmr_rd_head_seq;
  logic               tmr_rd_path;
  logic [3:0]         tmr_rd_retries;
  logic               tmr_rd_progress;
  logic               tmr_rd_synced;
  logic               tmr_rd_offer_due;

  // TIMER SCAN
  logic [DESTS-1:0]        armed;
  logic [DESTS*TIME_W-1:0] deadlines;
  logic [DESTS-1:0]        offer_request;
  logic [DESTS-1:0]        dest_failed;
  logic [TIME_W-1:0]       arm_time;
  logic                    pick_valid;
  logic [DESTS-1:0]        pick_sel;
  logic [INDEX_W-1:0]      pick_dest;
  logic                    resend_ready;

  // EGRESS
  logic                send_arm;
  logic [INDEX_W-1:0]  send_dest;
  logic                new_valid;
  logic [1:0]          new_kind;
  logic [221:0]        new_payload;
  logic                new_last;
  logic [INDEX_W-1:0]  new_dest;
  logic [SLOT_W-1:0]   new_slot;
  logic [SEQ_W-1:0]    new_seq;
  logic [LEN_W-1:0]    new_len;
  logic                new_path;
  logic                new_pop;
  logic                new_busy;
  logic [INDEX_W-1:0]  new_busy_dest;
  logic                res_valid;
  logic [223:0]        res_flit;
  logic                res_last;
  logic                res_data;
  logic                res_whole;
  logic                res_flow;
  logic                res_pop;

  // WINDOW
  logic               wr_valid;
  logic               wr_head;
  logic [INDEX_W-1:0] wr_dest;
  logic [SLOT_W-1:0]  wr_slot;
  logic [223:0]       wr_flit;
  logic [SEQ_W-1:0]   wr_seq;
  logic [LEN_W-1:0]   wr_len;
  logic [TIME_W-1:0]  wr_time;
  logic               win_rd_valid;
  logic [INDEX_W-1:0] win_rd_dest;
  logic [SLOT_W-1:0]  win_rd_slot;
  logic               win_rd_grant;
  logic               win_rd_data_valid;
  logic [223:0]       win_rd_data;
  logic               meta_valid;
  logic [INDEX_W-1:0] meta_dest;
  logic [SLOT_W-1:0]  meta_slot;
  logic               meta_grant;
  logic               meta_data_valid;
  logic [SEQ_W-1:0]   meta_seq;
  logic [LEN_W-1:0]   meta_len;

  // RESEND TO RELEASE
  logic               discard_valid;
  logic [INDEX_W-1:0] discard_dest;

  // SOFTWARE COMMANDS
  logic               path_clear;

  assign path_clear = cmd.path_clear_valid && (int'(cmd.path_clear_dest) < DESTS);

  // UNITS
  lnk_inject #(.DESTS(DESTS)) u_inject (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (cfg.enable),
    .fab_in_data    (fab_in_data),
    .fab_in_chip    (fab_in_chip),
    .fab_in_len     (fab_in_len),
    .fab_in_valid   (fab_in_valid),
    .fab_in_ready   (fab_in_ready),
    .inj_load       (inj_load),
    .inj_dest       (inj_dest),
    .inj_len        (inj_len),
    .inj_grant      (inj_grant),
    .inj_offer      (inj_offer),
    .inj_room       (inj_room),
    .inj_failed     (inj_failed),
    .inj_need_offer (inj_need_offer),
    .inj_slot       (inj_slot),
    .inj_seq        (inj_seq),
    .inj_path       (inj_path),
    .new_valid      (new_valid),
    .new_kind       (new_kind),
    .new_payload    (new_payload),
    .new_last       (new_last),
    .new_dest       (new_dest),
    .new_slot       (new_slot),
    .new_seq        (new_seq),
    .new_len        (new_len),
    .new_path       (new_path),
    .new_pop        (new_pop),
    .evt_dropped    (evt.tx_dropped_packets)
  );

  lnk_dest_table #(.DESTS(DESTS)) u_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .enable             (cfg.enable),
    .path_init          (cfg.path_init[DESTS-1:0]),
    .retry_limit        (cfg.retry_limit),
    .arm_time           (arm_time),
    .inj_load           (inj_load),
    .inj_dest           (inj_dest),
    .inj_len            (inj_len),
    .inj_grant          (inj_grant),
    .inj_offer          (inj_offer),
    .inj_room           (inj_room),
    .inj_failed         (inj_failed),
    .inj_need_offer     (inj_need_offer),
    .inj_slot           (inj_slot),
    .inj_seq            (inj_seq),
    .inj_path           (inj_path),
    .rel_load           (rel_load),
    .rel_dest           (rel_dest),
    .rel_free           (rel_free),
    .rel_head           (rel_head),
    .rel_head_seq       (rel_head_seq),
    .rel_busy           (rel_busy),
    .rel_accept         (rel_accept),
    .rel_seq            (rel_seq),
    .rel_sync_req       (rel_sync_req),
    .rel_discard        (rel_discard),
    .rel_resync         (rel_resync),
    .rel_rd_head        (rel_rd_head),
    .rel_rd_tail        (rel_rd_tail),
    .rel_rd_head_seq    (rel_rd_head_seq),
    .rel_rd_next_seq    (rel_rd_next_seq),
    .tmr_sel            (pick_sel),
    .tmr_pick           (pick_valid),
    .tmr_advance        (tmr_advance),
    .tmr_slot           (tmr_slot),
    .tmr_done           (tmr_done),
    .tmr_rd_head        (tmr_rd_head),
    .tmr_rd_tail        (tmr_rd_tail),
    .tmr_rd_head_seq    (tmr_rd_head_seq),
    .tmr_rd_path        (tmr_rd_path),
    .tmr_rd_retries     (tmr_rd_retries),
    .tmr_rd_progress    (tmr_rd_progress),
    .tmr_rd_synced      (tmr_rd_synced),
    .tmr_rd_offer_due   (tmr_rd_offer_due),
    .send_arm           (send_arm),
    .send_dest          (send_dest),
    .path_clear         (path_clear),
    .path_clear_dest    (INDEX_W'(cmd.path_clear_dest)),
    .armed              (armed),
    .deadlines          (deadlines),
    .offer_request      (offer_request),
    .failed             (dest_failed)
  );

  lnk_timer_scan #(.DESTS(DESTS)) u_timer (
    .clk          (clk),
    .rst_n        (rst_n),
    .prescale     (cfg.prescale),
    .timeout      (cfg.timeout),
    .armed        (armed),
    .deadlines    (deadlines),
    .offer_due    (offer_request),
    .resend_ready (resend_ready),
    .time_now     (time_now),
    .arm_time     (arm_time),
    .pick_valid   (pick_valid),
    .pick_sel     (pick_sel),
    .pick_dest    (pick_dest)
  );

  lnk_resend #(.DESTS(DESTS)) u_resend (
    .clk               (clk),
    .rst_n             (rst_n),
    .session           (cfg.session),
    .chip_id           (cfg.chip_id),
    .retry_limit       (cfg.retry_limit),
    .pick_valid        (pick_valid),
    .pick_dest         (pick_dest),
    .ready             (resend_ready),
    .rd_head           (tmr_rd_head),
    .rd_tail           (tmr_rd_tail),
    .rd_head_seq       (tmr_rd_head_seq),
    .rd_path           (tmr_rd_path),
    .rd_retries        (tmr_rd_retries),
    .rd_progress       (tmr_rd_progress),
    .rd_synced         (tmr_rd_synced),
    .rd_offer_due      (tmr_rd_offer_due),
    .tmr_advance       (tmr_advance),
    .tmr_slot          (tmr_slot),
    .tmr_done          (tmr_done),
    .discard_valid     (discard_valid),
    .discard_dest      (discard_dest),
    .new_busy          (new_busy),
    .new_busy_dest     (new_busy_dest),
    .win_rd_valid      (win_rd_valid),
    .win_rd_dest       (win_rd_dest),
    .win_rd_slot       (win_rd_slot),
    .win_rd_grant      (win_rd_grant),
    .win_rd_data_valid (win_rd_data_valid),
    .win_rd_data       (win_rd_data),
    .res_valid         (res_valid),
    .res_flit          (res_flit),
    .res_last          (res_last),
    .res_data          (res_data),
    .res_whole         (res_whole),
    .res_flow          (res_flow),
    .res_pop           (res_pop),
    .evt_timeout       (evt.tx_timeouts),
    .evt_path_fail     (evt.tx_path_fails),
    .evt_dest_fail     (evt.tx_dest_fails)
  );

  lnk_release #(.DESTS(DESTS)) u_release (
    .clk             (clk),
    .rst_n           (rst_n),
    .session         (cfg.session),
    .rx_ctl_valid    (rx_ctl_valid),
    .rx_ctl          (rx_ctl),
    .resync_valid    (cmd.resync_valid),
    .resync_dest     (cmd.resync_dest),
    .discard_valid   (discard_valid),
    .discard_dest    (discard_dest),
    .rel_load        (rel_load),
    .rel_dest        (rel_dest),
    .rel_free        (rel_free),
    .rel_head        (rel_head),
    .rel_head_seq    (rel_head_seq),
    .rel_busy        (rel_busy),
    .rel_accept      (rel_accept),
    .rel_seq         (rel_seq),
    .rel_sync_req    (rel_sync_req),
    .rel_discard     (rel_discard),
    .rel_resync      (rel_resync),
    .rd_head         (rel_rd_head),
    .rd_tail         (rel_rd_tail),
    .rd_head_seq     (rel_rd_head_seq),
    .rd_next_seq     (rel_rd_next_seq),
    .meta_valid      (meta_valid),
    .meta_dest       (meta_dest),
    .meta_slot       (meta_slot),
    .meta_grant      (meta_grant),
    .meta_data_valid (meta_data_valid),
    .meta_seq        (meta_seq),
    .meta_len        (meta_len),
    .evt_discarded   (evt.tx_discarded_flits)
  );

  lnk_tx_window #(.DESTS(DESTS)) u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .wr_valid        (wr_valid),
    .wr_head         (wr_head),
    .wr_dest         (wr_dest),
    .wr_slot         (wr_slot),
    .wr_flit         (wr_flit),
    .wr_seq          (wr_seq),
    .wr_len          (wr_len),
    .wr_time         (wr_time),
    .rd_valid        (win_rd_valid),
    .rd_dest         (win_rd_dest),
    .rd_slot         (win_rd_slot),
    .rd_grant        (win_rd_grant),
    .rd_data_valid   (win_rd_data_valid),
    .rd_data         (win_rd_data),
    .meta_valid      (meta_valid),
    .meta_dest       (meta_dest),
    .meta_slot       (meta_slot),
    .meta_grant      (meta_grant),
    .meta_data_valid (meta_data_valid),
    .meta_seq        (meta_seq),
    .meta_len        (meta_len)
  );

  lnk_tx_arb #(.DESTS(DESTS)) u_arb (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (cfg.enable),
    .chip_id         (cfg.chip_id),
    .session         (cfg.session),
    .time_now        (time_now),
    .ack_req_valid   (ack_req_valid),
    .ack_req         (ack_req),
    .ack_req_ready   (ack_req_ready),
    .res_valid       (res_valid),
    .res_flit        (res_flit),
    .res_last        (res_last),
    .res_data        (res_data),
    .res_whole       (res_whole),
    .res_flow        (res_flow),
    .res_pop         (res_pop),
    .new_valid       (new_valid),
    .new_kind        (new_kind),
    .new_payload     (new_payload),
    .new_last        (new_last),
    .new_dest        (new_dest),
    .new_slot        (new_slot),
    .new_seq         (new_seq),
    .new_len         (new_len),
    .new_path        (new_path),
    .new_pop         (new_pop),
    .new_busy        (new_busy),
    .new_busy_dest   (new_busy_dest),
    .wr_valid        (wr_valid),
    .wr_head         (wr_head),
    .wr_dest         (wr_dest),
    .wr_slot         (wr_slot),
    .wr_flit         (wr_flit),
    .wr_seq          (wr_seq),
    .wr_len          (wr_len),
    .wr_time         (wr_time),
    .send_arm        (send_arm),
    .send_dest       (send_dest),
    .phy_tx_data     (phy_tx_data),
    .phy_tx_valid    (phy_tx_valid),
    .phy_tx_ready    (phy_tx_ready),
    .evt_packet      (evt.tx_packets),
    .evt_flit        (evt.tx_flits),
    .evt_resent_flit (evt.tx_resent_flits)
  );

  assign failed = 64'(dest_failed);

endmodule
