module lnk_tb_fabric (
  input  logic         core_clk,
  output logic [255:0] fab_in_data,
  output logic [5:0]   fab_in_chip,
  output logic [3:0]   fab_in_len,
  output logic         fab_in_valid,
  input  logic         fab_in_ready,
  input  logic [255:0] fab_out_data,
  input  logic [5:0]   fab_out_chip,
  input  logic [3:0]   fab_out_len,
  input  logic         fab_out_valid,
  output logic         fab_out_ready
);

  import lnk_tb_pkg::*;

  // SETTINGS
  int  dut_id = 0;
  bit  gen_on = 1'b0;
  int  gen_quota = -1;
  bit  gen_dest [CHIPS];
  int  gen_fixed_len = 0;
  int  gen_len_max = 9;
  int  gap_permille = 0;
  int  ready_mode = 0;                    // 0 always, 1 stalls, 2 held low, 3 random
  int  ready_permille = 800;
  int  stall_min = 1, stall_max = 50, run_min = 20, run_max = 200;

  // DIRECTED PACKETS
  int  req_dst [$];
  int  req_len [$];
  int  req_cut [$];                       // flits after which the valid stops, 0 for none
  int  req_flits [$];                     // flits sent, 0 for the length

  // STATE AND STATISTICS
  bit  cur_active = 1'b0;
  int  cur_dst = 0, cur_len = 0, cur_k = 0, cur_pos = 0, cur_cut = 0, cur_flits = 0;
  bit  held = 1'b0;
  int  injected = 0, injected_flits = 0;
  int  untracked = 0;                     // packets taken for chips at or above DESTS
  int  inj_flits_to [CHIPS];
  int  delivered = 0, delivered_flits = 0;
  int  repeats = 0;                       // packets delivered again after a core reset
  int  stall_left = 0, run_left = 0;
  int  stalls = 0;
  longint handshakes_in = 0, handshakes_out = 0;
  int  mon_pos = 0, mon_len = 0, mon_chip = 0;
  logic [255:0] mon_flits [9];
  longint last_delivery_cycle = 0;
  longint cycle = 0;

  function automatic void init();
    for (int c = 0; c < chip_count; c++) begin
      gen_dest[c] = 1;
      inj_flits_to[c] = 0;
    end
    req_dst.delete();
    req_len.delete();
    req_cut.delete();
    req_flits.delete();
  endfunction

  // Settings and counts of a fresh run, for the next test of a sequence.
  function automatic void restart();
    dut_id = 0;
    gen_on = 0;
    gen_quota = -1;
    gen_fixed_len = 0;
    gen_len_max = 9;
    gap_permille = 0;
    ready_mode = 0;
    ready_permille = 800;
    stall_min = 1;
    stall_max = 50;
    run_min = 20;
    run_max = 200;
    cur_active = 0;
    cur_dst = 0;
    cur_len = 0;
    cur_k = 0;
    cur_pos = 0;
    cur_cut = 0;
    cur_flits = 0;
    held = 0;
    injected = 0;
    injected_flits = 0;
    untracked = 0;
    delivered = 0;
    delivered_flits = 0;
    repeats = 0;
    stall_left = 0;
    run_left = 0;
    stalls = 0;
    handshakes_in = 0;
    handshakes_out = 0;
    mon_pos = 0;
    mon_len = 0;
    mon_chip = 0;
    last_delivery_cycle = cycle;
    init();
  endfunction

  // A head of an illegal length may be followed by fewer or more flits than it gives.
  function automatic void queue_packet(int dst, int len, int cut = 0, int flits = 0);
    req_dst.push_back(dst);
    req_len.push_back(len);
    req_cut.push_back(cut);
    req_flits.push_back(flits != 0 ? flits : len);
  endfunction

  function automatic void dut_core_reset();
    mon_pos = 0;
  endfunction

  function automatic bit idle();
    return !cur_active && req_dst.size() == 0 && (!gen_on || gen_quota == 0);
  endfunction

  function automatic logic [255:0] in_flit(int dst, int k, int len, int pos);
    logic [255:0] flit;
    flit = {rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
    if (pos == 0) begin
      flit[223:222] = KIND_HEAD;
      flit[189:0] = head_payload(0, dst, k, len);
    end else begin
      flit[223:222] = KIND_BODY;
      flit[221:0] = body_payload(0, dst, k, pos);
    end
    return flit;
  endfunction

  function automatic void start_next();
    int picks;
    if (req_dst.size() != 0) begin
      cur_dst = req_dst.pop_front();
      cur_len = req_len.pop_front();
      cur_cut = req_cut.pop_front();
      cur_flits = req_flits.pop_front();
    end else if (gen_on && gen_quota != 0) begin
      picks = 0;
      do begin
        cur_dst = rnd_range(0, CHIPS - 1);
        picks++;
      end while (!gen_dest[cur_dst] && picks < 1000);
      if (!gen_dest[cur_dst]) begin
        return;
      end
      cur_len = gen_fixed_len != 0 ? gen_fixed_len : rnd_range(2, gen_len_max);
      cur_cut = 0;
      cur_flits = cur_len;
      if (gen_quota > 0) begin
        gen_quota--;
      end
    end else begin
      return;
    end
    cur_k = cur_dst < CHIPS ? out_count[cur_dst] : 0;
    if (cur_k >= MAX_PKTS) begin
      fail("bench packet table full");
      return;
    end
    cur_pos = 0;
    cur_active = 1;
    held = 0;
  endfunction

  // FAR CHIP TO FABRIC CHECK
  function automatic void deliver(int chip, int len);
    int c, k, plen;
    bit again;
    logic [255:0] expected;
    c = int'(mon_flits[0][215:210]);
    k = int'(mon_flits[0][183:168]);
    plen = int'(mon_flits[0][167:164]);
    if (c >= CHIPS) begin
      fail($sformatf("fab_out delivered a packet from chip %0d, at or above DESTS", c));
      return;
    end
    if (c != chip || mon_flits[0][163:160] != 4'h5 || int'(mon_flits[0][189:184]) != c || k >= in_count[c] || plen != len) begin
      fail($sformatf("fab_out delivered a packet that no far chip sent (chip %0d, src %0d, index %0d, len %0d)",
                     chip, c, k, len));
      return;
    end
    expected = head_flit(dut_id, c, in_seq[c][k], int'(in_len[c][k]), mon_flits[0][193], in_session[c][k],
                       head_payload(1, c, k, int'(in_len[c][k])));
    if (mon_flits[0] != expected) begin
      fail($sformatf("fab_out head of packet %0d from chip %0d differs from the sent one", k, c));
      return;
    end
    for (int i = 1; i < len; i++) begin
      if (mon_flits[i] != body_flit(body_payload(1, c, k, i))) begin
        fail($sformatf("fab_out flit %0d of packet %0d from chip %0d differs from the sent one", i, k, c));
        return;
      end
    end
    // A packet may come again once for each core reset that found it delivered and not acked.
    again = (in_state[c][k] & 5) == 5;
    if ((in_state[c][k] & 1) != 0 && !again) begin
      fail($sformatf("fab_out delivered packet %0d from chip %0d (seq %0d) twice", k, c, in_seq[c][k]));
    end
    if (strict_order && !in_order_free[c] && !again && k < in_last[c]) begin
      fail($sformatf("fab_out delivered packet %0d from chip %0d after packet %0d", k, c, in_last[c]));
    end
    in_state[c][k] = byte'(in_state[c][k] | 1);
    if (again) begin
      in_state[c][k] = byte'((in_state[c][k] & 8'hFB) | 8);
      repeats++;
    end
    if (k > in_last[c]) begin
      in_last[c] = k;
    end
    in_delivered++;
    in_delivered_flits += len;
    delivered++;
    delivered_flits += len;
    last_delivery_cycle = cycle;
  endfunction

  initial begin
    fab_in_valid = 1'b0;
    fab_in_data = '0;
    fab_in_chip = '0;
    fab_in_len = '0;
    fab_out_ready = 1'b0;
  end

  // INJECTION
  always @(posedge core_clk) begin
    bit handshake;
    cycle++;
    handshake = fab_in_valid && fab_in_ready === 1'b1;
    if (handshake) begin
      handshakes_in++;
      injected_flits++;
      if (cur_pos == 0 && cur_dst >= CHIPS) begin
        untracked++;
        injected++;
      end else if (cur_pos == 0) begin
        out_len[cur_dst][cur_k] = byte'(cur_len);
        out_state[cur_dst][cur_k] = (cur_len < 2 || cur_len > 9) ? 8'd2 : 8'd0;
        out_count[cur_dst] = cur_k + 1;
        injected++;
        inj_flits_to[cur_dst] += cur_len;
        if (verbose > 1) begin
          note($sformatf("fab_in packet %0d for %0d, %0d flits, %0d unacked before it", cur_k, cur_dst, cur_len,
                         inj_flits_to[cur_dst] - cur_len - far_acked_flits[cur_dst]));
        end
        out_injected_flits += cur_len;
      end
      cur_pos++;
      if (cur_cut != 0 && cur_pos == cur_cut) begin
        held = 1;
      end
      if (cur_pos == cur_flits) begin
        cur_active = 0;
      end
    end
    if (!cur_active) begin
      start_next();
    end
    if (cur_active && !held && (handshake || !fab_in_valid) && !chance(gap_permille)) begin
      fab_in_valid <= 1'b1;
      fab_in_data <= in_flit(cur_dst, cur_k, cur_len, cur_pos);
      fab_in_chip <= 6'(cur_dst);
      fab_in_len <= 4'(cur_len);
    end else if (handshake || !cur_active || held) begin
      fab_in_valid <= 1'b0;
    end
  end

  // Releases a packet held part way, so that its remaining flits follow.
  function automatic void release_cut();
    held = 0;
    cur_cut = 0;
  endfunction

  // DELIVERY
  always @(posedge core_clk) begin
    if (fab_out_valid === 1'b1 && fab_out_ready) begin
      handshakes_out++;
      if (mon_pos == 0) begin
        if (kind_of(fab_out_data) != int'(KIND_HEAD)) begin
          fail($sformatf("fab_out started a packet with a kind %0d flit", kind_of(fab_out_data)));
        end else begin
          mon_len = int'(fab_out_data[197:194]);
          mon_chip = int'(fab_out_chip);
          if (int'(fab_out_len) != mon_len) begin
            fail($sformatf("fab_out_len %0d differs from the head's length %0d", fab_out_len, mon_len));
          end
          if (int'(fab_out_data[215:210]) != mon_chip) begin
            fail($sformatf("fab_out_chip %0d differs from the head's src %0d", fab_out_chip, fab_out_data[215:210]));
          end
          mon_flits[0] = fab_out_data;
          mon_pos = 1;
        end
      end else begin
        if (kind_of(fab_out_data) != int'(KIND_BODY)) begin
          fail($sformatf("fab_out flit %0d of a packet has kind %0d", mon_pos, kind_of(fab_out_data)));
        end
        if (int'(fab_out_chip) != mon_chip || int'(fab_out_len) != mon_len) begin
          fail("fab_out_chip or fab_out_len changed inside a packet");
        end
        mon_flits[mon_pos] = fab_out_data;
        mon_pos++;
      end
      if (mon_pos != 0 && mon_pos == mon_len) begin
        deliver(mon_chip, mon_len);
        mon_pos = 0;
      end
    end

    case (ready_mode)
      0: fab_out_ready <= 1'b1;
      1: begin
        if (stall_left > 0) begin
          stall_left--;
          fab_out_ready <= 1'b0;
        end else if (run_left > 0) begin
          run_left--;
          fab_out_ready <= 1'b1;
        end else begin
          stall_left = rnd_range(stall_min, stall_max) - 1;
          run_left = rnd_range(run_min, run_max);
          stalls++;
          fab_out_ready <= 1'b0;
        end
      end
      2: fab_out_ready <= 1'b0;
      default: fab_out_ready <= chance(ready_permille);
    endcase
  end

endmodule
