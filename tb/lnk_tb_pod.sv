module lnk_tb_pod (
  input  logic         core_clk,
  input  logic [3:0]   lane_clk,
  output logic [63:0]  lane_data [4],
  output logic [3:0]   lane_valid,
  input  logic [255:0] phy_tx_data,
  input  logic         phy_tx_valid,
  output logic         phy_tx_ready
);

  import lnk_tb_pkg::*;

  localparam int RING = 64;
  localparam int NET  = 1024;
  int ring_size = RING;

  // SETTINGS
  int  dut_id       = 0;
  int  dut_session  = 0;
  int  am_interval  = 64;
  real lane_start_ns [4];
  int  ready_mode   = 0;                  // 0 always, 1 twenty in 27, 2 random, 3 held low
  bit  lane_no_marker [4];                // markers of the lane replaced by data words
  int  ready_permille = 700;
  int  idle_gap_permille = 0;             // idle slots left invalid instead of idle flits
  bit  idle_const = 0;                    // idle flits all zero below the CRC instead of random
  bit  lanes_data_on = 1'b0;              // far chips may send
  int  out_latency  = 30;
  int  in_latency   = 30;
  int  far_timeout  = 3000;
  int  far_window   = 64;
  int  far_ack_count = 2;
  int  far_ack_age  = 60;
  int  far_fixed_len = 0;
  int  far_len_max  = 9;
  int  out_loss = 0, out_dup = 0, out_reorder = 0, out_corrupt = 0;   // per mille
  int  in_loss  = 0, in_dup  = 0, in_reorder  = 0, in_corrupt  = 0;
  bit  out_fail [2];
  bit  in_fail  [2];
  bit  out_block [CHIPS];
  bit  in_block  [CHIPS];
  bit  far_busy  [CHIPS];
  bit  hold_acks [CHIPS];
  bit  hold_accepts [CHIPS];              // SYNC_ACCEPTs of the chip held, other control flits pass
  int  drop_next_out [CHIPS];             // packets from the DUT to lose on purpose
  int  drop_next_ack [CHIPS];             // acks from far chips to lose on purpose
  int  corrupt_next_out [CHIPS];
  int  fs_credit [CHIPS];                 // new packets a far chip may still create, -1 unlimited
  bit  hold_sends [CHIPS];
  bit  drop_next_offer [CHIPS];
  bit  drop_dut_offer [CHIPS];            // next offer from the DUT to the chip lost
  int  drop_next_in [CHIPS];              // new packets from the chip to lose on purpose
  int  stale_offer_delay [CHIPS];         // first DUT offer held this long, later copies of it lost
  bit  stale_offer_taken [CHIPS];
  logic [11:0] stale_offer_start [CHIPS];

  // STATISTICS
  longint now = 0;
  int  phy_flits = 0, phy_heads = 0, phy_new_heads = 0, phy_resent_heads = 0;
  int  phy_data_flits = 0, phy_resent_flits = 0, phy_ctl_flits = 0;
  int  phy_ctl_by_type [8];
  int  phy_head_path [2];
  int  base_flits = 0, base_new_heads = 0, base_resent_flits = 0, base_acks = 0;   // counts at the last core reset
  int  lane_slots = 0, lane_markers = 0, lane_data_flits = 0, lane_ctl_flits = 0;
  int  lane_crc_injected = 0, lane_far_ahead = 0, lane_stale_sent = 0;
  int  far_acks_sent = 0, far_busy_sent = 0, far_reqs_sent = 0, far_accepts_sent = 0;
  int  far_dup_seen = 0, far_session_drops = 0, far_offers_seen = 0, far_rebases = 0;
  int  far_timeouts = 0, far_path_switches = 0, far_busy_seen = 0, far_stale_ctl = 0;
  int  far_sync_req_seen = 0, far_accept_seen = 0;
  int  far_slides = 0, far_reoffers = 0;
  int  out_lost = 0;
  longint dut_reset_cycle = -1;
  bit  req_seq_reported = 1'b0;
  int  acks_to [CHIPS];                   // ACK flits from the DUT per chip, and the last one's seq
  logic [11:0] ack_seq_to [CHIPS];
  int  offers_to [CHIPS];                 // SYNC_OFFERs from the DUT per chip, and the last one's start
  logic [11:0] offer_start_to [CHIPS];
  bit  far_offered [CHIPS];               // chip put an offer on the lanes since the DUT's last core reset
  int  early_acks = 0;
  int  offers_put [int];                  // offers put on the lanes, by {chip, session, start}
  int  accepts_got [int];                 // SYNC_ACCEPTs from the DUT, by the same key
  int  extra_accepts = 0;
  int  session_errors = 0;

  // MEASUREMENT WINDOWS
  bit     meas_on = 1'b0;
  bit     meas_start_req = 1'b0;
  bit     meas_stop_req = 1'b0;
  longint meas_tx_flits = 0, meas_tx_cycles = 0;
  longint meas_rx_slots = 0, meas_rx_cycles = 0;
  int     ready_phase = 0;

  // TIMEOUT PROBE
  bit     tm_active = 1'b0;
  bit     tm_seq_known = 1'b0;
  int     tm_dst = 0;
  logic [11:0] tm_seq = '0;
  longint tm_head_cycle = -1, tm_resend_cycle = -1;
  bit     tm_head_path = 1'b0, tm_resend_path = 1'b0;

  // ROOM AT ADMISSION
  // Acks count from the moment a far chip sends them, so the bench never sees less room than the port.
  bit  room_check = 1'b0;
  int  room_violations = 0;
  int  new_flits_to [CHIPS];

  // HEAD LOG OF ONE DESTINATION
  // Each entry is the sequence, plus 4096 for a head the monitor took as resent.
  bit  log_on = 1'b0;
  int  log_dst = 0;
  int  log_heads [$];

  // PHY RECEIVE FRAMING
  bit           rx_in_packet = 1'b0;
  bit           rx_resent = 1'b0;
  int           rx_count = 0;
  int           rx_len = 0;
  logic [255:0] rx_flits [9];
  logic [11:0]  dut_front [CHIPS];        // next new sequence per destination
  bit           dut_front_valid [CHIPS];
  bit           dut_offered [CHIPS];

  // NETWORK FROM THE DUT TO FAR CHIPS
  logic [255:0] net_flits [NET][9];
  int           net_count [NET];
  longint       net_due   [NET];
  longint       net_sent  [NET];
  int           net_order [$];            // items by due cycle
  int           net_free  [$];
  int           net_items = 0;
  longint       item_sent = 0;
  longint       net_last_due [CHIPS];     // keeps the network in order toward each chip unless reordering is asked for

  // FAR CHIP RECEIVERS
  bit          fr_valid   [CHIPS];
  logic [2:0]  fr_session [CHIPS];
  logic [11:0] fr_base    [CHIPS];
  logic [255:0] fr_bitmap [CHIPS];
  bit          fr_path    [CHIPS];
  int          fr_unacked [CHIPS];
  longint      fr_ack_due [CHIPS];
  byte         fr_len_at  [CHIPS][256];
  int          fr_base_flits [CHIPS];
  int          fr_acked_flits [CHIPS];

  // FAR CHIP SENDERS
  logic [2:0]  fs_session [CHIPS];
  logic [11:0] fs_next_seq [CHIPS];
  int          fs_win [CHIPS][$];
  int          fs_send [CHIPS][$];
  int          fs_win_flits [CHIPS];
  bit          fs_synced [CHIPS];
  bit          fs_offer_sent [CHIPS];
  logic [11:0] fs_offer_start [CHIPS];
  bit          fs_armed [CHIPS];
  longint      fs_deadline [CHIPS];
  bit          fs_progress [CHIPS];
  bit          fs_path [CHIPS];
  int          fs_timeouts [CHIPS];
  int          rr = 0;

  // FAR PHY TRANSMIT
  logic [255:0] ctl_ready [$];
  logic [255:0] ctl_wait [$];
  longint       ctl_wait_due [$];
  logic [255:0] ctl_held [CHIPS][$];
  logic [255:0] cur_flits [9];
  int           cur_len = 0, cur_pos = 0, cur_corrupt = -1;
  longint       valid_words = 0;
  bit           ring_valid [RING];
  logic [255:0] ring_word [RING];
  longint       produced = 0;
  logic [255:0] inject_flits [$];         // crafted flits sent ahead of everything

  // slot times per lane and the slots of crafted flits, while watched
  bit           watch = 1'b0;
  real          drive_ns [4][longint];
  longint       inject_slots [$];

  // SET-UP
  function automatic void init(int seed_chip_sessions);
    for (int c = 0; c < chip_count; c++) begin
      out_block[c] = 0;
      in_block[c] = 0;
      far_busy[c] = 0;
      hold_acks[c] = 0;
      hold_accepts[c] = 0;
      drop_next_out[c] = 0;
      drop_next_ack[c] = 0;
      corrupt_next_out[c] = 0;
      fs_credit[c] = 0;
      hold_sends[c] = 0;
      drop_next_offer[c] = 0;
      drop_dut_offer[c] = 0;
      drop_next_in[c] = 0;
      acks_to[c] = 0;
      ack_seq_to[c] = '0;
      offers_to[c] = 0;
      offer_start_to[c] = '0;
      far_offered[c] = 0;
      stale_offer_delay[c] = 0;
      new_flits_to[c] = 0;
      net_last_due[c] = 0;
      stale_offer_taken[c] = 0;
      stale_offer_start[c] = '0;
      far_acked_flits[c] = 0;
      dut_front[c] = '0;
      dut_front_valid[c] = 0;
      dut_offered[c] = 0;
      fr_valid[c] = 0;
      fr_session[c] = '0;
      fr_base[c] = '0;
      fr_bitmap[c] = '0;
      fr_path[c] = 0;
      fr_unacked[c] = 0;
      fr_ack_due[c] = -1;
      fr_base_flits[c] = 0;
      fr_acked_flits[c] = 0;
      for (int s = 0; s < 256; s++) begin
        fr_len_at[c][s] = 0;
      end
      fs_session[c] = 3'(rnd());
      fs_next_seq[c] = 12'(rnd());
      fs_win[c].delete();
      fs_send[c].delete();
      fs_win_flits[c] = 0;
      fs_synced[c] = 0;
      fs_offer_sent[c] = 0;
      fs_offer_start[c] = '0;
      fs_armed[c] = 0;
      fs_deadline[c] = 0;
      fs_progress[c] = 1;
      fs_path[c] = 1'(rnd());
      fs_timeouts[c] = 0;
      ctl_held[c].delete();
    end
    for (int i = 0; i < 2; i++) begin
      out_fail[i] = 0;
      in_fail[i] = 0;
      phy_head_path[i] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      phy_ctl_by_type[i] = 0;
    end
    net_order.delete();
    net_free.delete();
    for (int i = 0; i < NET; i++) begin
      net_free.push_back(i);
      net_count[i] = 0;
    end
    net_items = 0;
    for (int i = 0; i < ring_size; i++) begin
      ring_valid[i] = 0;
      ring_word[i] = '0;
    end
    for (int i = 0; i < 4; i++) begin
      lane_start_ns[i] = 0.0;
      lane_no_marker[i] = 0;
    end
  endfunction

  // NEXT TEST OF A SEQUENCE
  // Settings and counts go back to those of a fresh run. The lanes stop until the test gives them new
  // start times, and then begin again at slot 0.
  int lane_epoch = 0;

  function automatic void restart();
    dut_id = 0;
    dut_session = 0;
    am_interval = 64;
    ready_mode = 0;
    ready_permille = 700;
    idle_gap_permille = 0;
    idle_const = 0;
    lanes_data_on = 0;
    out_latency = 30;
    in_latency = 30;
    far_timeout = 3000;
    far_window = 64;
    far_ack_count = 2;
    far_ack_age = 60;
    far_fixed_len = 0;
    far_len_max = 9;
    out_loss = 0;
    out_dup = 0;
    out_reorder = 0;
    out_corrupt = 0;
    in_loss = 0;
    in_dup = 0;
    in_reorder = 0;
    in_corrupt = 0;
    for (int i = 0; i < 4; i++) begin
      lane_start_ns[i] = 1.0e12;
      lane_no_marker[i] = 0;
    end
    lane_epoch++;

    // statistics
    phy_flits = 0;
    phy_heads = 0;
    phy_new_heads = 0;
    phy_resent_heads = 0;
    phy_data_flits = 0;
    phy_resent_flits = 0;
    phy_ctl_flits = 0;
    base_flits = 0;
    base_new_heads = 0;
    base_resent_flits = 0;
    base_acks = 0;
    lane_slots = 0;
    lane_markers = 0;
    lane_data_flits = 0;
    lane_ctl_flits = 0;
    lane_crc_injected = 0;
    lane_far_ahead = 0;
    lane_stale_sent = 0;
    far_acks_sent = 0;
    far_busy_sent = 0;
    far_reqs_sent = 0;
    far_accepts_sent = 0;
    far_dup_seen = 0;
    far_session_drops = 0;
    far_offers_seen = 0;
    far_rebases = 0;
    far_timeouts = 0;
    far_path_switches = 0;
    far_busy_seen = 0;
    far_stale_ctl = 0;
    far_sync_req_seen = 0;
    far_accept_seen = 0;
    far_slides = 0;
    far_reoffers = 0;
    out_lost = 0;
    dut_reset_cycle = -1;
    req_seq_reported = 0;
    early_acks = 0;
    offers_put.delete();
    accepts_got.delete();
    extra_accepts = 0;
    session_errors = 0;

    // measurement, probes and framing
    meas_on = 0;
    meas_start_req = 0;
    meas_stop_req = 0;
    meas_tx_flits = 0;
    meas_tx_cycles = 0;
    meas_rx_slots = 0;
    meas_rx_cycles = 0;
    tm_active = 0;
    tm_seq_known = 0;
    tm_head_cycle = -1;
    tm_resend_cycle = -1;
    room_check = 0;
    room_violations = 0;
    log_on = 0;
    log_heads.delete();
    rx_in_packet = 0;
    rx_resent = 0;
    rx_count = 0;
    rx_len = 0;

    // far transmit
    rr = 0;
    ctl_ready.delete();
    ctl_wait.delete();
    ctl_wait_due.delete();
    cur_len = 0;
    cur_pos = 0;
    cur_corrupt = -1;
    valid_words = 0;
    produced = 0;
    inject_flits.delete();
  endfunction

  // LANE RESTART
  // The lanes stop and begin again at slot 0 of a fresh slot stream from their new start times.
  // Only idle flits may be queued, because slots already produced are dropped.
  function automatic void restart_lanes(real starts [4]);
    for (int i = 0; i < 4; i++) begin
      lane_start_ns[i] = starts[i];
      drive_ns[i].delete();
    end
    for (int i = 0; i < ring_size; i++) begin
      ring_valid[i] = 0;
      ring_word[i] = '0;
    end
    inject_slots.delete();
    valid_words = 0;
    produced = 0;
    lane_epoch++;
  endfunction

  // DUT CORE RESET
  // Called when core_rst_n falls: framing restarts and the scoreboards learn what a reset may lose.
  function automatic void dut_core_reset();
    base_flits = phy_flits;
    base_new_heads = phy_new_heads;
    base_resent_flits = phy_resent_flits;
    base_acks = phy_ctl_by_type[0] + phy_ctl_by_type[1] + phy_ctl_by_type[2] + phy_ctl_by_type[4];
    rx_in_packet = 0;
    rx_resent = 0;
    dut_reset_cycle = now;
    for (int c = 0; c < chip_count; c++) begin
      dut_front_valid[c] = 0;
      dut_offered[c] = 0;
      far_offered[c] = 0;
      for (int k = 0; k < out_count[c]; k++) begin
        if ((out_state[c][k] & 1) == 0) begin
          out_state[c][k] = byte'(out_state[c][k] | 2);
        end
      end
      for (int k = 0; k < in_count[c]; k++) begin
        if ((in_state[c][k] & 1) != 0 && !in_acked[c][k]) begin
          in_state[c][k] = byte'(in_state[c][k] | 4);
        end else begin
          in_state[c][k] = byte'(in_state[c][k] & 8'hFB);
        end
      end
    end
  endfunction

  // A far chip resyncs toward the port in its own session: its window is dropped and it offers a start further on.
  function automatic void far_resync(int c, int skip);
    for (int i = 0; i < fs_win[c].size(); i++) begin
      in_state[c][fs_win[c][i]] = byte'(in_state[c][fs_win[c][i]] | 2);
    end
    fs_win[c].delete();
    fs_send[c].delete();
    fs_win_flits[c] = 0;
    fs_next_seq[c] = fs_next_seq[c] + 12'(skip);
    fs_synced[c] = 0;
    fs_offer_sent[c] = 0;
    fs_progress[c] = 1;
  endfunction

  // A far chip restarts: new session, new start sequence, its unsent and unacked packets are gone.
  function automatic void far_chip_reset(int c);
    for (int i = 0; i < fs_win[c].size(); i++) begin
      in_state[c][fs_win[c][i]] = byte'(in_state[c][fs_win[c][i]] | 2);
    end
    fs_win[c].delete();
    fs_send[c].delete();
    fs_win_flits[c] = 0;
    fs_session[c] = fs_session[c] + 3'd1;
    fs_next_seq[c] = 12'(rnd());
    fs_synced[c] = 0;
    fs_offer_sent[c] = 0;
    fs_armed[c] = 0;
    fs_progress[c] = 1;
    fr_valid[c] = 0;
    fr_unacked[c] = 0;
    fr_ack_due[c] = -1;
    // Packets it took but had not acked come again after the resync.
    for (int k = 0; k < out_count[c]; k++) begin
      if ((out_state[c][k] & 1) == 0) begin
        out_state[c][k] = byte'(out_state[c][k] | 2);
      end else begin
        out_state[c][k] = byte'(out_state[c][k] | 4);
      end
    end
  endfunction

  function automatic bit far_idle();
    for (int c = 0; c < chip_count; c++) begin
      if (fs_win[c].size() != 0 || fs_send[c].size() != 0 || (!fs_synced[c] && fs_offer_sent[c])) begin
        return 0;
      end
    end
    return net_items == 0 && ctl_wait.size() == 0 && ctl_ready.size() == 0 && cur_pos >= cur_len;
  endfunction

  function automatic int far_busy_chips();
    int n;
    n = 0;
    for (int c = 0; c < chip_count; c++) begin
      if (fs_win[c].size() != 0 || (!fs_synced[c] && fs_offer_sent[c])) begin
        n++;
      end
    end
    return n;
  endfunction

  // OUTBOUND NETWORK
  // The flits come from rx_flits. Passing no arrays keeps one copy loop in the compiled bench.
  function automatic void net_push(int count, int delay);
    int slot, pos;
    if (net_free.size() == 0) begin
      fail("far-end network queue overflow");
      return;
    end
    slot = net_free.pop_front();
    for (int i = 0; i < count; i++) begin
      net_flits[slot][i] = rx_flits[i];
    end
    net_count[slot] = count;
    net_due[slot] = now + delay;
    net_sent[slot] = now;
    pos = net_order.size();
    while (pos > 0 && net_due[net_order[pos - 1]] > net_due[slot]) begin
      pos--;
    end
    net_order.insert(pos, slot);
    net_items++;
  endfunction

  function automatic void out_send(int count);
    bit path;
    int dst;
    int delay, copies;
    bit is_data;
    is_data = kind_of(rx_flits[0]) == int'(KIND_HEAD);
    path = rx_flits[0][193];
    dst = int'(rx_flits[0][221:216]);
    delay = out_latency + rnd_range(0, 3);
    copies = 1;
    if (!is_data && rx_flits[0][192:190] == CT_OFFER && stale_offer_delay[dst] > 0) begin
      if (rx_flits[0][209:198] == stale_offer_start[dst] && stale_offer_taken[dst]) begin
        out_lost++;
        return;
      end
      if (!stale_offer_taken[dst]) begin
        stale_offer_taken[dst] = 1;
        stale_offer_start[dst] = rx_flits[0][209:198];
        net_push(count, stale_offer_delay[dst]);
        return;
      end
    end
    if (!is_data && rx_flits[0][192:190] == CT_OFFER && drop_dut_offer[dst]) begin
      drop_dut_offer[dst] = 0;
      out_lost++;
      return;
    end
    if (out_fail[path] || out_block[dst] || chance(out_loss)) begin
      out_lost++;
      return;
    end
    if (is_data && drop_next_out[dst] > 0) begin
      drop_next_out[dst]--;
      out_lost++;
      return;
    end
    if (is_data && corrupt_next_out[dst] > 0) begin
      corrupt_next_out[dst]--;
      out_lost++;
      return;
    end
    if (chance(out_corrupt)) begin
      out_lost++;
      return;
    end
    if (chance(out_reorder)) begin
      delay += rnd_range(20, 200);
    end else begin
      if (now + delay < net_last_due[dst]) begin
        delay = int'(net_last_due[dst] - now);
      end
      net_last_due[dst] = now + delay;
    end
    if (chance(out_dup)) begin
      copies = 2;
    end
    for (int i = 0; i < copies; i++) begin
      net_push(count, delay + (i == 0 ? 0 : rnd_range(1, 100)));
    end
  endfunction

  // INBOUND CONTROL FLITS
  function automatic void in_ctl(int c, logic [255:0] flit);
    bit path;
    path = flit[193];
    if (verbose > 0) begin
      note($sformatf("far chip %0d sends %s seq %0d path %0d session %0d", c, ctype_name(flit[192:190]), flit[209:198],
                     flit[193], flit[189:187]));
    end
    if (in_fail[path] || in_block[c] || chance(in_loss)) begin
      return;
    end
    if (drop_next_ack[c] > 0 && flit[192:190] == CT_ACK) begin
      drop_next_ack[c]--;
      return;
    end
    if (hold_acks[c] || (hold_accepts[c] && flit[192:190] == CT_ACCEPT)) begin
      ctl_held[c].push_back(flit);
      return;
    end
    ctl_wait.push_back(flit);
    ctl_wait_due.push_back(now + in_latency);
    if (chance(in_dup)) begin
      ctl_wait.push_back(flit);
      ctl_wait_due.push_back(now + in_latency + rnd_range(1, 50));
    end
  endfunction

  // Held flits go out at once, and later ones are still held while a hold is on.
  function automatic void release_held(int c);
    for (int i = 0; i < ctl_held[c].size(); i++) begin
      ctl_ready.push_back(ctl_held[c][i]);
    end
    ctl_held[c].delete();
  endfunction

  function automatic void release_acks(int c);
    hold_acks[c] = 0;
    fr_acked_flits[c] = fr_base_flits[c];
    far_acked_flits[c] = fr_base_flits[c];
    release_held(c);
  endfunction

  function automatic void far_send_ctl(int c, logic [2:0] ctype, logic [11:0] seq, bit path, logic [2:0] session);
    case (ctype)
      CT_ACK:    far_acks_sent++;
      CT_BUSY:   far_busy_sent++;
      CT_REQ:    far_reqs_sent++;
      CT_ACCEPT: far_accepts_sent++;
      default: ;
    endcase
    if (ctype == CT_ACK || ctype == CT_BUSY) begin
      if (!hold_acks[c]) begin
        fr_acked_flits[c] = fr_base_flits[c];
        far_acked_flits[c] = fr_base_flits[c];
      end
      fr_unacked[c] = 0;
      fr_ack_due[c] = -1;
    end
    in_ctl(c, ctl_flit(dut_id, c, ctype, seq, path, session));
  endfunction

  // FAR CHIP RECEIVES A PACKET FROM THE DUT
  function automatic void fr_packet(int item);
    int c, k, len, plen;
    logic [11:0] seq, offset;
    logic [2:0] session;
    bit path;
    c = int'(net_flits[item][0][221:216]);
    seq = net_flits[item][0][209:198];
    len = int'(net_flits[item][0][197:194]);
    path = net_flits[item][0][193];
    session = net_flits[item][0][192:190];
    k = int'(net_flits[item][0][183:168]);
    plen = int'(net_flits[item][0][167:164]);
    if (net_flits[item][0][163:160] != 4'hA || int'(net_flits[item][0][189:184]) != c || plen != len || k >= out_count[c]) begin
      fail($sformatf("far chip %0d got a packet that was never injected for it (seq %0d, len %0d, payload chip %0d index %0d)",
                     c, seq, len, net_flits[item][0][189:184], k));
      return;
    end
    if (net_flits[item][0][189:0] != head_payload(0, c, k, len)) begin
      fail($sformatf("far chip %0d: head payload of packet %0d differs from the injected one", c, k));
      return;
    end
    for (int i = 1; i < len; i++) begin
      if (net_flits[item][i][221:0] != body_payload(0, c, k, i)) begin
        fail($sformatf("far chip %0d: flit %0d of packet %0d (seq %0d) differs from the injected one", c, i, k, seq));
        return;
      end
    end
    fr_path[c] = path;
    if (!fr_valid[c] || session != fr_session[c]) begin
      far_session_drops++;
      far_send_ctl(c, CT_REQ, 12'd0, path, session);
      return;
    end
    offset = seq - fr_base[c];
    if (offset >= 12'd2048 || (offset < 12'd256 && fr_bitmap[c][offset[7:0]])) begin
      far_dup_seen++;
      far_send_ctl(c, CT_ACK, fr_base[c], fr_path[c], fr_session[c]);
      return;
    end
    if (offset >= 12'd256) begin
      fail($sformatf("far chip %0d: DUT sent seq %0d, %0d ahead of the base", c, seq, offset));
      return;
    end
    if (far_busy[c]) begin
      far_send_ctl(c, CT_BUSY, fr_base[c], fr_path[c], fr_session[c]);
      return;
    end

    // COMMIT
    if ((out_state[c][k] & 1) != 0 && (out_state[c][k] & 4) == 0) begin
      fail($sformatf("far chip %0d: packet %0d delivered twice (second copy seq %0d)", c, k, seq));
    end
    if (strict_order && k < out_last[c]) begin
      fail($sformatf("far chip %0d: packet %0d delivered after packet %0d", c, k, out_last[c]));
    end
    out_state[c][k] = byte'(out_state[c][k] | 1);
    if (k > out_last[c]) begin
      out_last[c] = k;
    end
    out_delivered++;
    fr_len_at[c][seq[7:0]] = byte'(len);
    fr_bitmap[c][offset[7:0]] = 1'b1;
    while (fr_bitmap[c][0]) begin
      fr_base_flits[c] += int'(fr_len_at[c][fr_base[c][7:0]]);
      fr_bitmap[c] = fr_bitmap[c] >> 1;
      fr_base[c] = fr_base[c] + 12'd1;
    end
    fr_unacked[c]++;
    if (fr_unacked[c] >= far_ack_count) begin
      far_send_ctl(c, CT_ACK, fr_base[c], fr_path[c], fr_session[c]);
    end else if (fr_ack_due[c] < 0) begin
      fr_ack_due[c] = now + far_ack_age;
    end
  endfunction

  // FAR CHIP RECEIVES A CONTROL FLIT FROM THE DUT
  function automatic void fr_control(logic [255:0] flit);
    int c;
    logic [2:0] ctype, session;
    logic [11:0] seq;
    bit path;
    c = int'(flit[221:216]);
    ctype = flit[192:190];
    seq = flit[209:198];
    path = flit[193];
    session = flit[189:187];
    if (verbose > 1) begin
      note($sformatf("far chip %0d receives %s seq %0d path %0d session %0d", flit[221:216], ctype_name(flit[192:190]),
                     flit[209:198], flit[193], flit[189:187]));
    end
    case (ctype)
      CT_OFFER: begin
        logic [2:0] diff;
        far_offers_seen++;
        diff = session - fr_session[c];
        fr_path[c] = path;
        if (!fr_valid[c] || (diff >= 3'd1 && diff <= 3'd3)) begin
          fr_valid[c] = 1;
          fr_session[c] = session;
          fr_base[c] = seq;
          fr_bitmap[c] = '0;
          fr_unacked[c] = 0;
          fr_ack_due[c] = -1;
          far_rebases++;
          far_send_ctl(c, CT_ACCEPT, seq, path, session);
        end else if (diff == 3'd0) begin
          if (seq_diff(seq, fr_base[c]) >= 1 && seq_diff(seq, fr_base[c]) < 2048) begin
            far_slides++;
            fr_base[c] = seq;
            fr_bitmap[c] = '0;
            fr_unacked[c] = 0;
            fr_ack_due[c] = -1;
          end
          far_send_ctl(c, CT_ACCEPT, seq, path, session);
        end
      end
      CT_ACK, CT_BUSY: begin
        if (session != fs_session[c]) begin
          far_stale_ctl++;
          return;
        end
        if (ctype == CT_BUSY) begin
          far_busy_seen++;
        end
        fs_ack(c, seq, ctype == CT_BUSY);
      end
      CT_REQ: begin
        far_sync_req_seen++;
        if (session != fs_session[c]) begin
          far_stale_ctl++;
          return;
        end
        if (!fs_synced[c] && fs_offer_sent[c]) begin
          return;
        end
        fs_synced[c] = 0;
        fs_offer_sent[c] = 0;
        fs_send[c].delete();
        for (int i = 0; i < fs_win[c].size(); i++) begin
          fs_send[c].push_back(fs_win[c][i]);
        end
      end
      CT_ACCEPT: begin
        far_accept_seen++;
        if (session != fs_session[c]) begin
          far_stale_ctl++;
          return;
        end
        if (seq_diff(seq, fs_head(c)) >= 2048) begin
          // The DUT re-based on a stale offer, so offer the head again.
          far_reoffers++;
          fs_synced[c] = 0;
          fs_offer_sent[c] = 0;
        end else if (!fs_synced[c] && fs_offer_sent[c] && seq == fs_offer_start[c]) begin
          fs_synced[c] = 1;
          fs_progress[c] = 1;
          fs_armed[c] = fs_win[c].size() != 0;
          fs_deadline[c] = now + far_timeout;
        end
      end
      default: fail($sformatf("DUT sent a reserved control type %0d to chip %0d", ctype, c));
    endcase
  endfunction

  function automatic logic [11:0] fs_head(int c);
    return fs_win[c].size() != 0 ? in_seq[c][fs_win[c][0]] : fs_next_seq[c];
  endfunction

  // FAR CHIP SENDER TAKES AN ACK
  function automatic void fs_ack(int c, logic [11:0] seq, bit busy);
    logic [11:0] head;
    int distance, span;
    if (fs_win[c].size() == 0) begin
      if (seq_diff(seq, fs_next_seq[c]) != 0 && seq_diff(seq, fs_next_seq[c]) < 2048) begin
        fail($sformatf("DUT acked seq %0d from chip %0d, which has sent only up to %0d", seq, c, fs_next_seq[c]));
      end
      return;
    end
    head = in_seq[c][fs_win[c][0]];
    distance = seq_diff(seq, head);
    span = seq_diff(fs_next_seq[c], head);
    if (distance > span) begin
      if (distance < 2048) begin
        fail($sformatf("DUT acked seq %0d from chip %0d beyond its last sent %0d", seq, c, fs_next_seq[c]));
      end
      return;
    end
    if (distance == 0 && !busy) begin
      return;
    end
    while (fs_win[c].size() != 0 && seq_diff(in_seq[c][fs_win[c][0]], head) < distance) begin
      int k;
      k = fs_win[c].pop_front();
      in_acked[c][k] = 1;
      fs_win_flits[c] -= int'(in_len[c][k]);
      if ((in_state[c][k] & 1) == 0 && dut_reset_cycle >= 0 && item_sent <= dut_reset_cycle) begin
        in_state[c][k] = byte'(in_state[c][k] | 2);
      end
    end
    fs_progress[c] = 1;
    fs_timeouts[c] = 0;
    fs_armed[c] = fs_win[c].size() != 0 || (!fs_synced[c] && fs_offer_sent[c]);
    fs_deadline[c] = now + far_timeout;
  endfunction

  // FAR CHIP TIMERS
  function automatic void far_timers();
    for (int c = 0; c < chip_count; c++) begin
      if (fr_ack_due[c] >= 0 && now >= fr_ack_due[c]) begin
        far_send_ctl(c, CT_ACK, fr_base[c], fr_path[c], fr_session[c]);
      end
      if (fs_armed[c] && now >= fs_deadline[c]) begin
        if (fs_win[c].size() == 0 && (fs_synced[c] || !fs_offer_sent[c])) begin
          fs_armed[c] = 0;
          continue;
        end
        far_timeouts++;
        fs_timeouts[c]++;
        if (!fs_progress[c]) begin
          fs_path[c] = !fs_path[c];
          far_path_switches++;
        end
        fs_progress[c] = 0;
        if (!fs_synced[c]) begin
          fs_offer_sent[c] = 0;
        end
        fs_send[c].delete();
        for (int i = 0; i < fs_win[c].size(); i++) begin
          fs_send[c].push_back(fs_win[c][i]);
        end
        fs_deadline[c] = now + far_timeout;
      end
    end
  endfunction

  function automatic void flip(inout logic [255:0] word);
    int position;
    position = rnd_range(0, 255);
    word[position] = ~word[position];
  endfunction

  // CRAFTED FLITS
  function automatic void send_offer(int c, logic [2:0] session, logic [11:0] start);
    inject_flits.push_back(ctl_flit(dut_id, c, CT_OFFER, start, fs_path[c], session));
  endfunction

  function automatic void send_control(int c, logic [2:0] ctype);
    inject_flits.push_back(ctl_flit(dut_id, c, ctype, 12'd0, fs_path[c], fs_session[c]));
  endfunction

  function automatic void send_control_fields(int c, logic [2:0] ctype, logic [11:0] seq, logic [2:0] session);
    inject_flits.push_back(ctl_flit(dut_id, c, ctype, seq, fs_path[c], session));
  endfunction

  // An idle flit of constant content with one bit flipped.
  function automatic void send_bad_idle();
    logic [255:0] word;
    word = seal({KIND_IDLE, 222'd0});
    flip(word);
    lane_crc_injected++;
    inject_flits.push_back(word);
  endfunction

  function automatic void send_idle();
    inject_flits.push_back(seal({KIND_IDLE, 222'({rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()})}));
  endfunction

  // A control flit with one bit flipped, which the port must count as a CRC error and drop.
  function automatic void send_bad_control(int c, logic [2:0] ctype);
    logic [255:0] word;
    word = ctl_flit(dut_id, c, ctype, 12'd0, fs_path[c], fs_session[c]);
    flip(word);
    lane_crc_injected++;
    inject_flits.push_back(word);
  endfunction

  // A two-flit packet that no far chip recorded, so the fabric check fails if it is ever delivered.
  function automatic void send_ghost(int c, logic [11:0] seq);
    inject_flits.push_back(head_flit(dut_id, c, seq, 2, fs_path[c], fs_session[c], head_payload(1, c, 16'hFFFF, 2)));
    inject_flits.push_back(body_flit(body_payload(1, c, 16'hFFFF, 1)));
  endfunction

  function automatic void send_ghost_to(int c, int dst);
    inject_flits.push_back(head_flit(dst, c, fs_next_seq[c], 2, fs_path[c], fs_session[c], head_payload(1, c, 16'hFFFF, 2)));
    inject_flits.push_back(body_flit(body_payload(1, c, 16'hFFFF, 1)));
  endfunction

  // A head and a control flit from a chip at or above DESTS. The port must drop both without a reply.
  function automatic void send_untracked(int src, logic [2:0] ctype);
    inject_flits.push_back(head_flit(dut_id, src, 12'(rnd()), 2, 1'(rnd()), 3'(rnd()), head_payload(1, src, 16'hFFFF, 2)));
    inject_flits.push_back(body_flit(body_payload(1, src, 16'hFFFF, 1)));
    inject_flits.push_back(ctl_flit(dut_id, src, ctype, 12'(rnd()), 1'(rnd()), 3'(rnd())));
  endfunction

  // Heads of illegal lengths, each followed by one body flit, from a known chip.
  function automatic void send_bad_lengths(int c);
    int lengths [3];
    lengths = '{0, 1, 12};
    for (int i = 0; i < 3; i++) begin
      inject_flits.push_back(head_flit(dut_id, c, fs_next_seq[c], lengths[i], fs_path[c], fs_session[c],
                                       head_payload(1, c, 16'hFFFF, lengths[i])));
      inject_flits.push_back(body_flit(body_payload(1, c, 16'hFFFF, 1)));
    end
  endfunction

  function automatic void resend_old(int c, int n);
    for (int k = 0; k < n; k++) begin
      for (int i = 0; i < int'(in_len[c][k]); i++) begin
        inject_flits.push_back(packet_flit(c, k, i, fs_path[c]));
      end
    end
  endfunction

  // FAR PHY TRANSMIT
  function automatic bit can_create(int c);
    return fs_credit[c] != 0 && in_count[c] < MAX_PKTS && fs_win_flits[c] + 9 <= far_window;
  endfunction

  function automatic void create_packet(int c);
    int k, len;
    k = in_count[c];
    len = far_fixed_len != 0 ? far_fixed_len : rnd_range(2, far_len_max);
    in_len[c][k] = byte'(len);
    in_seq[c][k] = fs_next_seq[c];
    in_session[c][k] = fs_session[c];
    in_state[c][k] = 0;
    in_acked[c][k] = 0;
    in_count[c] = k + 1;
    fs_next_seq[c] = fs_next_seq[c] + 12'd1;
    fs_win[c].push_back(k);
    fs_win_flits[c] += len;
    fs_send[c].push_back(k);
    if (fs_credit[c] > 0) begin
      fs_credit[c]--;
    end
  endfunction

  function automatic bit in_window(int c, int k);
    for (int i = 0; i < fs_win[c].size(); i++) begin
      if (fs_win[c][i] == k) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic logic [255:0] packet_flit(int c, int k, int i, bit path);
    int len;
    len = int'(in_len[c][k]);
    if (i == 0) begin
      return head_flit(dut_id, c, in_seq[c][k], len, path, in_session[c][k], head_payload(1, c, k, len));
    end
    return body_flit(body_payload(1, c, k, i));
  endfunction

  // Picks what the far PHY sends in the next valid slot; returns 0 for an empty slot.
  function automatic bit next_content(output logic [255:0] word);
    if (cur_pos < cur_len) begin
      word = cur_flits[cur_pos];
      if (cur_pos == cur_corrupt) begin
        flip(word);
        lane_crc_injected++;
      end
      cur_pos++;
      lane_data_flits++;
      return 1;
    end
    if (inject_flits.size() != 0) begin
      word = inject_flits.pop_front();
      return 1;
    end
    if (ctl_ready.size() != 0) begin
      word = ctl_ready.pop_front();
      lane_ctl_flits++;
      if (chance(in_corrupt)) begin
        flip(word);
        lane_crc_injected++;
      end
      return 1;
    end
    if (!lanes_data_on) begin
      return 0;
    end
    for (int j = 0; j < chip_count; j++) begin
      int c;
      c = (rr + j) % CHIPS;
      if (hold_sends[c]) begin
        continue;
      end
      if (!fs_synced[c] && !fs_offer_sent[c] && (fs_win[c].size() != 0 || can_create(c))) begin
        fs_offer_sent[c] = 1;
        fs_offer_start[c] = fs_win[c].size() != 0 ? in_seq[c][fs_win[c][0]] : fs_next_seq[c];
        if (!fs_armed[c]) begin
          fs_armed[c] = 1;
          fs_deadline[c] = now + far_timeout;
        end
        rr = c;
        if (in_fail[fs_path[c]] || in_block[c] || chance(in_loss) || drop_next_offer[c]) begin
          drop_next_offer[c] = 0;
          continue;
        end
        word = ctl_flit(dut_id, c, CT_OFFER, fs_offer_start[c], fs_path[c], fs_session[c]);
        if (verbose > 0) begin
          note($sformatf("far chip %0d offers start %0d session %0d on path %0d", c, fs_offer_start[c], fs_session[c], fs_path[c]));
        end
        lane_ctl_flits++;
        return 1;
      end
      while (fs_send[c].size() != 0 && !in_window(c, fs_send[c][0])) begin
        void'(fs_send[c].pop_front());
      end
      if (fs_send[c].size() == 0 && can_create(c)) begin
        create_packet(c);
      end
      if (fs_send[c].size() != 0) begin
        int k;
        bit path;
        k = fs_send[c].pop_front();
        if (fs_send[c].size() != 0 && chance(in_reorder)) begin
          int other;
          other = fs_send[c].pop_front();
          fs_send[c].push_front(k);
          k = other;
        end
        path = fs_path[c];
        rr = (c + 1) % CHIPS;
        if (!fs_armed[c]) begin
          fs_armed[c] = 1;
          fs_deadline[c] = now + far_timeout;
        end
        if (in_fail[path] || in_block[c] || chance(in_loss)) begin
          continue;
        end
        if (drop_next_in[c] > 0 && !in_acked[c][k]) begin
          drop_next_in[c]--;
          continue;
        end
        if (chance(in_dup)) begin
          fs_send[c].push_front(k);
        end
        if (verbose > 1) begin
          note($sformatf("far chip %0d sends packet %0d seq %0d len %0d path %0d", c, k, in_seq[c][k], in_len[c][k], path));
        end
        cur_len = int'(in_len[c][k]);
        for (int i = 0; i < cur_len; i++) begin
          cur_flits[i] = packet_flit(c, k, i, path);
        end
        cur_corrupt = chance(in_corrupt) ? rnd_range(0, cur_len - 1) : -1;
        word = cur_flits[0];
        if (cur_corrupt == 0) begin
          flip(word);
          lane_crc_injected++;
        end
        cur_pos = 1;
        lane_data_flits++;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void produce_slot(output bit valid, output logic [255:0] word);
    if (valid_words % am_interval == 0) begin
      valid = 1;
      word = {4{AM_WORD}};
      valid_words++;
      lane_markers++;
      return;
    end
    if (next_content(word)) begin
      valid = 1;
      if (kind_of(word) == int'(KIND_CTL) && word[192:190] == CT_OFFER && int'(word[215:210]) < CHIPS) begin
        int key;
        far_offered[word[215:210]] = 1;
        key = int'({word[215:210], word[189:187], word[209:198]});
        offers_put[key] = offers_put.exists(key) ? offers_put[key] + 1 : 1;
      end
    end else if (chance(idle_gap_permille)) begin
      valid = 0;
      word = '0;
    end else begin
      logic [223:0] idle;
      idle = {KIND_IDLE, 222'({rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()})};
      if (idle_const) begin
        idle = {KIND_IDLE, 222'd0};
      end
      valid = 1;
      word = seal(idle);
    end
    if (valid) begin
      valid_words++;
    end
  endfunction

  function automatic void fetch_slot(longint index, output bit valid, output logic [255:0] word);
    while (produced <= index) begin
      int queued;
      queued = inject_flits.size();
      produce_slot(ring_valid[produced % RING], ring_word[produced % RING]);
      if (watch && inject_flits.size() < queued) begin
        inject_slots.push_back(produced);
      end
      produced++;
    end
    if (produced - index > RING) begin
      fail("lane skew exceeds the far-end slot ring");
    end
    valid = ring_valid[index % RING];
    word = ring_word[index % RING];
  endfunction

  // LANES
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    longint index = 0;
    int     epoch = 0;

    initial begin
      lane_valid[lane] = 1'b0;
      lane_data[lane] = '0;
    end

    always @(posedge lane_clk[lane]) begin
      bit valid;
      logic [255:0] word;
      if (epoch != lane_epoch) begin
        epoch = lane_epoch;
        index = 0;
        lane_valid[lane] <= 1'b0;
      end
      if ($realtime >= lane_start_ns[lane]) begin
        fetch_slot(index, valid, word);
        if (watch) begin
          drive_ns[lane][index] = $realtime;
        end
        index++;
        lane_valid[lane] <= valid;
        lane_data[lane] <= word[64*lane +: 64];
        if (lane_no_marker[lane] && word[64*lane +: 64] == AM_WORD) begin
          lane_data[lane] <= ~AM_WORD;
        end
        if (lane == 0) begin
          lane_slots++;
          if (meas_on) begin
            meas_rx_cycles++;
            if (valid) begin
              meas_rx_slots++;
            end
          end
        end
      end
    end
  end

  // PHY RECEIVE
  function automatic void phy_take(logic [255:0] flit);
    int kind;
    phy_flits++;
    if (!crc_good(flit)) begin
      fail($sformatf("PHY flit from the DUT has a bad CRC: %h", flit));
      return;
    end
    kind = kind_of(flit);
    if (kind == int'(KIND_IDLE)) begin
      fail("DUT sent an idle flit on the PHY port");
      return;
    end
    if (kind == int'(KIND_BODY)) begin
      if (!rx_in_packet) begin
        fail("DUT sent a body flit outside a packet");
        return;
      end
      rx_flits[rx_count] = flit;
      rx_count++;
      phy_data_flits++;
      if (rx_count == rx_len) begin
        rx_in_packet = 0;
        out_send(rx_count);
      end
      return;
    end
    if (rx_in_packet) begin
      fail($sformatf("DUT sent a %s flit inside an unfinished packet", kind == int'(KIND_HEAD) ? "head" : "control"));
      rx_in_packet = 0;
    end
    if (int'(flit[215:210]) != dut_id) begin
      fail($sformatf("DUT flit carries src %0d, CHIP_ID is %0d", flit[215:210], dut_id));
    end
    if (int'(flit[221:216]) >= CHIPS) begin
      fail($sformatf("DUT sent a %s flit to chip %0d, at or above DESTS", kind == int'(KIND_HEAD) ? "head" : "control",
                     flit[221:216]));
      return;
    end
    if (kind == int'(KIND_CTL)) begin
      logic [2:0] ctype;
      ctype = flit[192:190];
      phy_ctl_flits++;
      phy_ctl_by_type[ctype]++;
      if (verbose > 0) begin
        note($sformatf("PHY control %s to %0d seq %0d path %0d session %0d", ctype_name(ctype), flit[221:216],
                       flit[209:198], flit[193], flit[189:187]));
      end
      if (flit[197:194] != 4'd0 || flit[186:0] != '0) begin
        fail("DUT control flit has non-zero spare bits");
      end
      // A source becomes valid only through an offer, and a core reset clears every source.
      if ((ctype == CT_ACK || ctype == CT_BUSY) && !far_offered[flit[221:216]]) begin
        early_acks++;
        if (early_acks <= 3) begin
          fail($sformatf("DUT sent %s to chip %0d, which has sent no offer since the DUT's core reset", ctype_name(ctype),
                         flit[221:216]));
        end
      end
      // Each offer is answered at most once.
      if (ctype == CT_ACCEPT) begin
        int key;
        key = int'({flit[221:216], flit[189:187], flit[209:198]});
        accepts_got[key] = accepts_got.exists(key) ? accepts_got[key] + 1 : 1;
        if (accepts_got[key] > (offers_put.exists(key) ? offers_put[key] : 0)) begin
          extra_accepts++;
          if (extra_accepts <= 3) begin
            fail($sformatf("DUT sent SYNC_ACCEPT %0d of start %0d session %0d to chip %0d, more than the offers it got",
                           accepts_got[key], flit[209:198], flit[189:187], flit[221:216]));
          end
        end
      end
      if (ctype == CT_ACK) begin
        acks_to[flit[221:216]]++;
        ack_seq_to[flit[221:216]] = flit[209:198];
      end
      if (ctype == CT_REQ && flit[209:198] != 12'd0 && !req_seq_reported) begin
        req_seq_reported = 1;
        fail($sformatf("DUT SYNC_REQ to %0d carries seq %0d, zero expected", flit[221:216], flit[209:198]));
      end
      if (ctype == CT_OFFER) begin
        int d;
        d = int'(flit[221:216]);
        if (int'(flit[189:187]) != dut_session) begin
          session_errors++;
          if (session_errors <= 3) begin
            fail($sformatf("DUT offer to %0d carries session %0d, CTRL.session is %0d", d, flit[189:187], dut_session));
          end
        end
        if (!dut_front_valid[d] || seq_diff(flit[209:198], dut_front[d]) < 2048) begin
          dut_front[d] = flit[209:198];
        end
        dut_front_valid[d] = 1;
        dut_offered[d] = 1;
        offers_to[d]++;
        offer_start_to[d] = flit[209:198];
      end
      rx_flits[0] = flit;
      out_send(1);
      return;
    end

    // HEAD
    begin
      int d, len;
      bit is_resent;
      logic [11:0] seq;
      is_resent = 0;
      d = int'(flit[221:216]);
      len = int'(flit[197:194]);
      seq = flit[209:198];
      phy_heads++;
      phy_data_flits++;
      phy_head_path[flit[193]]++;
      if (len < 2 || len > 9) begin
        fail($sformatf("DUT head to %0d has length %0d", d, len));
        return;
      end
      if (int'(flit[192:190]) != dut_session) begin
        session_errors++;
        if (session_errors <= 3) begin
          fail($sformatf("DUT head to %0d carries session %0d, CTRL.session is %0d", d, flit[192:190], dut_session));
        end
      end
      if (!dut_offered[d]) begin
        fail($sformatf("DUT sent data to %0d before any sync offer since reset", d));
        dut_offered[d] = 1;
      end
      if (!dut_front_valid[d]) begin
        dut_front[d] = seq;
        dut_front_valid[d] = 1;
      end
      if (log_on && d == log_dst) begin
        log_heads.push_back(int'(seq) + (seq == dut_front[d] ? 0 : 4096));
      end
      if (seq == dut_front[d]) begin
        if (room_check && new_flits_to[d] - far_acked_flits[d] + len > WINDOW) begin
          room_violations++;
          if (room_violations <= 3) begin
            fail($sformatf("room: packet seq %0d (%0d flits) for %0d admitted with %0d flits unacked (window %0d)",
                           seq, len, d, new_flits_to[d] - far_acked_flits[d], WINDOW));
          end
        end
        new_flits_to[d] += len;
        dut_front[d] = dut_front[d] + 12'd1;
        phy_new_heads++;
      end else if (seq_diff(dut_front[d], seq) < 2048) begin
        phy_resent_heads++;
        phy_resent_flits += len;
        is_resent = 1;
      end else begin
        fail($sformatf("DUT head to %0d skipped from seq %0d to %0d", d, dut_front[d], seq));
        dut_front[d] = seq + 12'd1;
      end
      if (verbose > 1) begin
        note($sformatf("PHY head to %0d seq %0d len %0d path %0d%s", d, seq, len, flit[193], is_resent ? " resent" : ""));
      end
      rx_flits[0] = flit;
      rx_count = 1;
      rx_len = len;
      rx_in_packet = 1;
      rx_resent = is_resent;
    end
  endfunction

  function automatic bit ready_pattern(int phase);
    return ((phase + 1) * 20) / 27 != (phase * 20) / 27;
  endfunction

  initial begin
    phy_tx_ready = 1'b0;
  end

  always @(posedge core_clk) begin
    now++;
    core_cycle = now;

    // TIMEOUT PROBE
    if (tm_active && phy_tx_valid === 1'b1 && kind_of(phy_tx_data) == int'(KIND_HEAD) &&
        int'(phy_tx_data[221:216]) == tm_dst) begin
      if (!tm_seq_known && phy_tx_ready) begin
        tm_seq_known = 1;
        tm_seq = phy_tx_data[209:198];
        tm_head_cycle = now;
        tm_head_path = phy_tx_data[193];
      end else if (tm_seq_known && phy_tx_data[209:198] == tm_seq && tm_resend_cycle < 0 && now > tm_head_cycle) begin
        tm_resend_cycle = now;
        tm_resend_path = phy_tx_data[193];
      end
    end

    // A RESENT PACKET HAS NO GAP
    if (rx_in_packet && rx_resent && phy_tx_valid !== 1'b1) begin
      fail($sformatf("gap inside a resent packet to %0d on the PHY port", rx_flits[0][221:216]));
      rx_resent = 0;
    end

    // HANDSHAKE
    if (phy_tx_ready && phy_tx_valid === 1'b1) begin
      phy_take(phy_tx_data);
      if (meas_on) begin
        meas_tx_flits++;
      end
    end
    if (meas_on) begin
      meas_tx_cycles++;
    end

    // NETWORK DELIVERY
    while (net_order.size() != 0 && net_due[net_order[0]] <= now) begin
      int i;
      i = net_order.pop_front();
      net_items--;
      item_sent = net_sent[i];
      if (kind_of(net_flits[i][0]) == int'(KIND_CTL)) begin
        fr_control(net_flits[i][0]);
      end else begin
        fr_packet(i);
      end
      net_free.push_back(i);
    end
    while (ctl_wait.size() != 0 && ctl_wait_due[0] <= now) begin
      ctl_ready.push_back(ctl_wait.pop_front());
      void'(ctl_wait_due.pop_front());
    end
    far_timers();

    // READY FOR THE NEXT CYCLE
    ready_phase = (ready_phase + 1) % 27;
    if (ready_phase == 0 && meas_start_req) begin
      meas_on = 1;
      meas_start_req = 0;
    end
    if (ready_phase == 0 && meas_stop_req && meas_on) begin
      meas_on = 0;
      meas_stop_req = 0;
    end
    case (ready_mode)
      0: phy_tx_ready <= 1'b1;
      1: phy_tx_ready <= ready_pattern(ready_phase);
      2: phy_tx_ready <= chance(ready_permille);
      default: phy_tx_ready <= 1'b0;
    endcase
  end

endmodule
