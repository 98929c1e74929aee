// Receive path in the core clock: lane read sides, deskew, flit check, dedup, buffer and acks.
module lnk_rx_core #(
  parameter int DESTS = 64                         // sources tracked, chips 0 to DESTS-1
) (
  input  logic                 clk,                // core_clk
  input  logic                 rst_n,              // core reset, synchronized
  input  logic                 scan_en,            // test enable of the clock gates

  // lanes, from the four lane clock domains
  input  logic [3:0]           lane_rst_n,         // lane resets, synchronized in their own clocks
  input  logic [15:0]          lane_wr_gray,       // lane i at [4i+3:4i]
  input  logic [2079:0]        lane_words,         // lane i at [520i+519:520i]
  input  logic [3:0]           lane_locked,
  output logic [15:0]          lane_rd_gray,

  // configuration and time base
  input  lnk_pkg::cfg_t        cfg,
  input  logic [15:0]          time_now,

  // transmit side
  output logic                 rx_ctl_valid,
  output lnk_pkg::ctl_t        rx_ctl,
  output logic                 ack_req_valid,
  output lnk_pkg::ctl_t        ack_req,
  input  logic                 ack_req_ready,

  // delivery
  output logic [255:0]         fab_out_data,
  output logic [5:0]           fab_out_chip,
  output logic [3:0]           fab_out_len,
  output logic                 fab_out_valid,
  input  logic                 fab_out_ready,

  // status and counters
  output logic [3:0]           lane_locked_sync,
  output logic                 clear_busy,
  output lnk_pkg::rx_evt_t     rx_evt
);

  // LANE READ SIDES
  logic [3:0]   lane_space;
  logic [3:0]   lane_word_valid;
  logic [259:0] lane_word;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    lnk_lane_sync u_lane_sync (
      .clk         (clk),
      .rst_n       (rst_n),
      .lane_rst_n  (lane_rst_n[i]),
      .wr_gray     (lane_wr_gray[4*i +: 4]),
      .words       (lane_words[520*i +: 520]),
      .lane_locked (lane_locked[i]),
      .rd_gray     (lane_rd_gray[4*i +: 4]),
      .space       (lane_space[i]),
      .word_valid  (lane_word_valid[i]),
      .word        (lane_word[65*i +: 65]),
      .locked      (lane_locked_sync[i])
    );
  end

  // DESKEW
  logic         flit_valid;
  logic [255:0] flit;
  logic         flit_tag;
  logic         flit_alt_valid;
  logic [255:0] flit_alt;
  logic         check_valid;
  logic         check_good;
  logic         check_tag;
  logic         link_up;

  lnk_deskew u_deskew (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .am_interval(cfg.am_interval),
    .word_valid (lane_word_valid),
    .words      (lane_word),
    .locked     (lane_locked_sync),
    .space      (lane_space),
    .flit_valid (flit_valid),
    .flit       (flit),
    .flit_tag   (flit_tag),
    .flit_alt_valid(flit_alt_valid),
    .flit_alt   (flit_alt),
    .check_valid(check_valid),
    .check_good (check_good),
    .check_tag  (check_tag),
    .aligned    (link_up)
  );

  // FLIT CHECK
  logic         ev_abort;
  logic         ev_head;
  logic         ev_body;
  logic         ev_last;
  logic         ev_offer;
  logic [5:0]   ev_src;
  logic [11:0]  ev_seq;
  logic [3:0]   ev_len;
  logic         ev_path;
  logic [2:0]   ev_session;
  logic [255:0] ev_flit;
  logic         ev_foreign;
  logic         evt_crc_errors;
  logic         evt_ctl_received;

  lnk_flit_check #(
    .DESTS (DESTS)
  ) u_flit_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .active       (cfg.enable && !clear_busy),
    .chip_id      (cfg.chip_id),
    .link_up      (link_up),
    .flit_valid   (flit_valid),
    .flit         (flit),
    .flit_tag     (flit_tag),
    .flit_alt_valid(flit_alt_valid),
    .flit_alt     (flit_alt),
    .ev_abort     (ev_abort),
    .ev_head      (ev_head),
    .ev_body      (ev_body),
    .ev_last      (ev_last),
    .ev_offer     (ev_offer),
    .ev_src       (ev_src),
    .ev_seq       (ev_seq),
    .ev_len       (ev_len),
    .ev_path      (ev_path),
    .ev_session   (ev_session),
    .ev_flit      (ev_flit),
    .ev_foreign   (ev_foreign),
    .ctl_valid    (rx_ctl_valid),
    .ctl          (rx_ctl),
    .crc_error    (evt_crc_errors),
    .ctl_received (evt_ctl_received),
    .check_valid  (check_valid),
    .check_good   (check_good),
    .check_tag    (check_tag)
  );

  // DEDUP
  logic          room_ok;
  logic          pkt_drop;
  logic          pkt_commit;
  logic          seen_valid;
  logic [5:0]    seen_src;
  logic          seen_path;
  logic          dup_valid;
  logic          busy_valid;
  logic          req_valid;
  logic          accept_valid;
  logic [5:0]    result_src;
  logic [11:0]   result_seq;
  logic [2:0]    result_session;
  logic          result_path;
  logic          commit_valid;
  logic [5:0]    commit_src;
  logic [DESTS*12-1:0] base_table;
  logic [DESTS*3-1:0]  session_table;
  logic          evt_packets;
  logic          evt_duplicates;
  logic          evt_far_ahead;
  logic          evt_busy_drops;
  logic          evt_session_drops;
  logic          evt_acks_sent;

  lnk_dedup #(
    .DESTS (DESTS)
  ) u_dedup (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ev_abort          (ev_abort),
    .ev_head           (ev_head),
    .ev_last           (ev_last),
    .ev_offer          (ev_offer),
    .ev_src            (ev_src),
    .ev_seq            (ev_seq),
    .ev_path           (ev_path),
    .ev_session        (ev_session),
    .ev_foreign        (ev_foreign),
    .room_ok           (room_ok),
    .pkt_drop          (pkt_drop),
    .pkt_commit        (pkt_commit),
    .seen_valid        (seen_valid),
    .seen_src          (seen_src),
    .seen_path         (seen_path),
    .dup_valid         (dup_valid),
    .busy_valid        (busy_valid),
    .req_valid         (req_valid),
    .accept_valid      (accept_valid),
    .result_src        (result_src),
    .result_seq        (result_seq),
    .result_session    (result_session),
    .result_path       (result_path),
    .commit_valid      (commit_valid),
    .commit_src        (commit_src),
    .base_table        (base_table),
    .session_table     (session_table),
    .clear_busy        (clear_busy),
    .evt_packets       (evt_packets),
    .evt_duplicates    (evt_duplicates),
    .evt_far_ahead     (evt_far_ahead),
    .evt_busy_drops    (evt_busy_drops),
    .evt_session_drops (evt_session_drops)
  );

  // RECEIVE BUFFER
  lnk_rx_buffer u_rx_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ev_abort      (ev_abort),
    .ev_head       (ev_head),
    .ev_body       (ev_body),
    .ev_last       (ev_last),
    .ev_len        (ev_len),
    .ev_flit       (ev_flit),
    .room_ok       (room_ok),
    .pkt_drop      (pkt_drop),
    .pkt_commit    (pkt_commit),
    .fab_out_data  (fab_out_data),
    .fab_out_chip  (fab_out_chip),
    .fab_out_len   (fab_out_len),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (fab_out_ready)
  );

  // ACK COALESCING
  lnk_ack_coalesce #(
    .DESTS (DESTS)
  ) u_ack_coalesce (
    .clk            (clk),
    .rst_n          (rst_n),
    .ack_count      (cfg.ack_count),
    .ack_age        (cfg.ack_age),
    .time_now       (time_now),
    .seen_valid     (seen_valid),
    .seen_src       (seen_src),
    .seen_path      (seen_path),
    .dup_valid      (dup_valid),
    .busy_valid     (busy_valid),
    .req_valid      (req_valid),
    .accept_valid   (accept_valid),
    .result_src     (result_src),
    .result_seq     (result_seq),
    .result_session (result_session),
    .result_path    (result_path),
    .commit_valid   (commit_valid),
    .commit_src     (commit_src),
    .base_table     (base_table),
    .session_table  (session_table),
    .ack_req_valid  (ack_req_valid),
    .ack_req        (ack_req),
    .ack_req_ready  (ack_req_ready),
    .evt_acks_sent  (evt_acks_sent)
  );

  // COUNTER EVENTS
  always_comb begin
    rx_evt.rx_packets       = evt_packets;
    rx_evt.rx_crc_errors    = evt_crc_errors;
    rx_evt.rx_duplicates    = evt_duplicates;
    rx_evt.rx_far_ahead     = evt_far_ahead;
    rx_evt.rx_busy_drops    = evt_busy_drops;
    rx_evt.rx_session_drops = evt_session_drops;
    rx_evt.acks_sent        = evt_acks_sent;
    rx_evt.ctl_received     = evt_ctl_received;
  end

endmodule
