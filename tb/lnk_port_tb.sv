module lnk_port_tb;

  import lnk_tb_pkg::*;

  // CLOCKS AND RESETS
  logic       core_clk = 1'b0;
  logic       apb_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  logic       core_rst_n = 1'b0;
  logic       apb_rst_n = 1'b0;
  logic [3:0] rx_rst_n = '0;
  real        core_period = 0.74;
  real        rx_period = 1.0;
  real        rx_phase [4];
  real        apb_phase = 0.0;
  bit         clocks_go = 1'b0;
  int         clock_epoch = 0;              // a new test of a sequence sets the lane clocks again

  // PORTS
  logic [63:0]  lane_data [4];
  logic [3:0]   lane_valid;
  logic [255:0] phy_tx_data;
  logic         phy_tx_valid;
  logic         phy_tx_ready;
  logic [255:0] fab_in_data;
  logic [5:0]   fab_in_chip;
  logic [3:0]   fab_in_len;
  logic         fab_in_valid;
  logic         fab_in_ready;
  logic [255:0] fab_out_data;
  logic [5:0]   fab_out_chip;
  logic [3:0]   fab_out_len;
  logic         fab_out_valid;
  logic         fab_out_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [12:0]  scan_in = '0;
  logic [12:0]  scan_out;

  lnk_port dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk0      (rx_clk[0]),
    .rx_clk1      (rx_clk[1]),
    .rx_clk2      (rx_clk[2]),
    .rx_clk3      (rx_clk[3]),
    .rx_rst_n0    (rx_rst_n[0]),
    .rx_rst_n1    (rx_rst_n[1]),
    .rx_rst_n2    (rx_rst_n[2]),
    .rx_rst_n3    (rx_rst_n[3]),
    .rx_data0     (lane_data[0]),
    .rx_data1     (lane_data[1]),
    .rx_data2     (lane_data[2]),
    .rx_data3     (lane_data[3]),
    .rx_valid0    (lane_valid[0]),
    .rx_valid1    (lane_valid[1]),
    .rx_valid2    (lane_valid[2]),
    .rx_valid3    (lane_valid[3]),
    .phy_tx_data  (phy_tx_data),
    .phy_tx_valid (phy_tx_valid),
    .phy_tx_ready (phy_tx_ready),
    .fab_in_data  (fab_in_data),
    .fab_in_chip  (fab_in_chip),
    .fab_in_len   (fab_in_len),
    .fab_in_valid (fab_in_valid),
    .fab_in_ready (fab_in_ready),
    .fab_out_data (fab_out_data),
    .fab_out_chip (fab_out_chip),
    .fab_out_len  (fab_out_len),
    .fab_out_valid(fab_out_valid),
    .fab_out_ready(fab_out_ready),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  lnk_tb_pod pod (
    .core_clk    (core_clk),
    .lane_clk    (rx_clk),
    .lane_data   (lane_data),
    .lane_valid  (lane_valid),
    .phy_tx_data (phy_tx_data),
    .phy_tx_valid(phy_tx_valid),
    .phy_tx_ready(phy_tx_ready)
  );

  lnk_tb_fabric fabric (
    .core_clk     (core_clk),
    .fab_in_data  (fab_in_data),
    .fab_in_chip  (fab_in_chip),
    .fab_in_len   (fab_in_len),
    .fab_in_valid (fab_in_valid),
    .fab_in_ready (fab_in_ready),
    .fab_out_data (fab_out_data),
    .fab_out_chip (fab_out_chip),
    .fab_out_len  (fab_out_len),
    .fab_out_valid(fab_out_valid),
    .fab_out_ready(fab_out_ready)
  );

  lnk_tb_apb apb (
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // RUN SETTINGS
  string  test = "workload";
  int     seed = 1;
  int     chip_id = 0;
  int     session = 0;
  int     am_interval = 64;
  int     timeout_ticks = 600;
  int     prescale = 0;
  int     retry_limit = 4;
  int     ack_count = 4;
  int     ack_age = 32;
  logic [63:0] path_init = '0;
  real    max_skew_ns = 8.0;
  bit     fixed_skew = 1'b0;           // lane starts from lane_skew_ns instead of random
  real    lane_skew_ns [4] = '{0.0, 0.0, 0.0, 0.0};
  longint watchdog_ns = 400000;
  bit     port_may_run = 1'b0;
  bit     started = 1'b0;
  int     core_resets = 0;
  longint cycles = 0;

  // CLOCK GENERATORS
  // Edges are placed at exact multiples of the half period, so a period that is not a whole number of
  // simulator steps keeps its average frequency.
  initial begin
    wait (clocks_go);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_go);
    #(apb_phase);
    forever begin
      #5.0;
      apb_clk = ~apb_clk;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      longint edges;
      real    start;
      real    period;
      int     epoch;
      wait (clocks_go);
      epoch = clock_epoch;
      period = rx_period;
      start = $realtime + rx_phase[lane];
      edges = 0;
      #(rx_phase[lane]);
      forever begin
        rx_clk[lane] = ~rx_clk[lane];
        edges++;
        if (epoch != clock_epoch) begin
          epoch = clock_epoch;
          period = rx_period;
          start = $realtime + period / 2.0 + rx_phase[lane];
          edges = 0;
        end
        #(start + edges * period / 2.0 - $realtime);
      end
    end
  end

  always @(posedge core_clk) begin
    cycles++;
  end

  // RESET WINDOWS
  // A domain counts as in reset at an edge if its reset input was low at any time since the edge
  // two before, because the synchronizer releases at the second edge after the input rises.
  int core_quiet = 0;
  int apb_quiet = 0;
  bit core_low_seen = 1'b1;
  realtime core_fell_at = 0.0;
  realtime core_rose_at = 0.0;
  bit apb_low_seen = 1'b1;

  always @(posedge core_rst_n) begin
    core_rose_at = $realtime;
  end

  always @(negedge core_rst_n) begin
    core_low_seen = 1;
    core_fell_at = $realtime;
    if (started) begin
      port_may_run = 0;
      core_resets++;
      pod.dut_core_reset();
      fabric.dut_core_reset();
    end
    #0.01;
    if (fab_in_ready !== 1'b0 || fab_out_valid !== 1'b0 || phy_tx_valid !== 1'b0) begin
      fail($sformatf("R11: handshake outputs not low 10 ps after core_rst_n fell (fab_in_ready %b, fab_out_valid %b, phy_tx_valid %b)",
                     fab_in_ready, fab_out_valid, phy_tx_valid));
    end
  end

  always @(negedge apb_rst_n) begin
    apb_low_seen = 1;
    #0.01;
    if (apb_pready !== 1'b0) begin
      fail("R11: apb_pready not low 10 ps after apb_rst_n fell");
    end
  end

  always @(posedge core_clk) begin
    if (core_low_seen || core_rst_n !== 1'b1) begin
      core_quiet = 0;
    end else begin
      core_quiet++;
    end
    core_low_seen = 0;
    if (core_quiet <= 1) begin
      if (fab_in_valid === 1'b1 && fab_in_ready === 1'b1) begin
        fail($sformatf("R11: fab_in took a flit while the core was in reset (core_rst_n %b, fell at %0.3f ns, rose at %0.3f ns, %0d edges since)", core_rst_n, core_fell_at, core_rose_at, core_quiet));
      end
      if (fab_out_valid === 1'b1 && fab_out_ready === 1'b1) begin
        fail($sformatf("R11: fab_out delivered a flit while the core was in reset (core_rst_n %b, fell at %0.3f ns, rose at %0.3f ns, %0d edges since)", core_rst_n, core_fell_at, core_rose_at, core_quiet));
      end
      if (phy_tx_valid === 1'b1 && phy_tx_ready === 1'b1) begin
        fail($sformatf("R11: phy_tx sent a flit while the core was in reset (core_rst_n %b, fell at %0.3f ns, rose at %0.3f ns, %0d edges since)", core_rst_n, core_fell_at, core_rose_at, core_quiet));
      end
    end
    if (started && core_quiet > 3) begin
      if ($isunknown(fab_in_ready) || $isunknown(fab_out_valid) || $isunknown(phy_tx_valid)) begin
        fail("handshake output unknown after the core reset");
      end
    end
    if (started && !port_may_run && core_quiet > 1) begin
      if (phy_tx_valid === 1'b1) begin
        fail("enable: phy_tx_valid high before the port was enabled");
      end
      if (fab_in_ready === 1'b1) begin
        fail("enable: fab_in_ready high before the port was enabled");
      end
      if (fab_out_valid === 1'b1) begin
        fail("enable: fab_out_valid high after a core reset before the port was enabled");
      end
    end
  end

  always @(posedge apb_clk) begin
    if (apb_low_seen || apb_rst_n !== 1'b1) begin
      apb_quiet = 0;
    end else begin
      apb_quiet++;
    end
    apb_low_seen = 0;
    if (apb_quiet <= 1 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      fail("R11: APB access completed while the APB domain was in reset");
    end
    if (started && apb_quiet > 3 && $isunknown(apb_pready)) begin
      fail("apb_pready unknown after the APB reset");
    end
  end

  // PORT SET-UP
  task automatic wait_core(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_apb(int n);
    repeat (n) @(posedge apb_clk);
  endtask

  // Writes until the APB side sees the core out of reset.
  task automatic write_retry(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error, aborted;
    for (int i = 0; i < 40; i++) begin
      apb.access(1'b1, addr, data, rdata, error, aborted);
      if (!error && !aborted) begin
        return;
      end
      wait_apb(1);
    end
    fail($sformatf("APB write to 0x%03h kept failing after a reset", addr));
  endtask

  task automatic program_port();
    write_retry(R_CHIP_ID, 32'(chip_id));
    apb.write(R_AM_INTERVAL, 32'(am_interval));
    apb.write(R_TIMEOUT, 32'(timeout_ticks));
    apb.write(R_PRESCALE, 32'(prescale));
    apb.write(R_RETRY_LIMIT, 32'(retry_limit));
    apb.write(R_ACK_CFG, {16'(ack_age), 12'd0, 4'(ack_count)});
    apb.write(R_PATH_INIT_LO, path_init[31:0]);
    apb.write(R_PATH_INIT_HI, path_init[63:32]);
    pod.dut_id = chip_id;
    fabric.dut_id = chip_id;
  endtask

  task automatic enable_port();
    pod.dut_session = session;
    port_may_run = 1;
    apb.write(R_CTRL, {25'd0, 3'(session), 4'd1});
  endtask

  task automatic wait_running(string what);
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      apb.read(R_STATUS, status);
      if (status[3:0] == 4'hF && status[8]) begin
        // Lock is shown before the deskew has lined the lanes up at a common marker, so give it three intervals.
        #(3.0 * real'(am_interval) * rx_period);
        return;
      end
      wait_core(40);
    end
    fail($sformatf("%s: port not running with four locked lanes (STATUS 0x%08h)", what, status));
  endtask

  task automatic start_port(string what);
    program_port();
    enable_port();
    wait_running(what);
  endtask

  // After a core reset: the next session, the same settings.
  task automatic restart_port(string what);
    session = (session + 1) % 8;
    start_port(what);
  endtask

  // The reset falls a little after the current edge, because a reset that falls on an edge races the transfer.
  task automatic core_reset_pulse(real length_ns);
    #(real'(rnd_range(50, 690)) / 1000.0);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  // SCOREBOARD QUERIES
  function automatic int out_pending(bit show);
    int n;
    n = 0;
    for (int c = 0; c < chip_count; c++) begin
      for (int k = 0; k < out_count[c]; k++) begin
        if ((out_state[c][k] & 3) == 0) begin
          n++;
          if (show && n <= 5) begin
            note($sformatf("  packet %0d for chip %0d (%0d flits) not delivered", k, c, out_len[c][k]));
          end
        end
      end
    end
    return n;
  endfunction

  function automatic int in_pending(bit show);
    int n;
    n = 0;
    for (int c = 0; c < chip_count; c++) begin
      for (int k = 0; k < in_count[c]; k++) begin
        if ((in_state[c][k] & 3) == 0) begin
          n++;
          if (show && n <= 5) begin
            note($sformatf("  packet %0d from chip %0d (seq %0d, %0d flits, acked %0d) not delivered at fab_out",
                           k, c, in_seq[c][k], in_len[c][k], in_acked[c][k]));
          end
        end
      end
    end
    return n;
  endfunction

  function automatic void mark_out_lost(int c);
    for (int k = 0; k < out_count[c]; k++) begin
      if ((out_state[c][k] & 1) == 0) begin
        out_state[c][k] = byte'(out_state[c][k] | 2);
      end
    end
  endfunction

  // Waits until both directions have delivered everything and the far chips hold no unacked packet.
  // One process runs it for every caller, so the compiled bench holds one copy.
  string drain_what = "";
  int    drain_limit = 0;
  int    drain_issued = 0;
  int    drain_completed = 0;

  initial begin
    forever begin
      while (drain_issued <= drain_completed) begin
        @(posedge core_clk);
      end
      drain_body(drain_what, drain_limit);
      drain_completed++;
    end
  end

  task automatic drain(string what, int limit_cycles);
    drain_what = what;
    drain_limit = limit_cycles;
    drain_issued++;
    while (drain_completed < drain_issued) begin
      @(posedge core_clk);
    end
  endtask

  task automatic drain_body(string what, int limit_cycles);
    int waited;
    fabric.gen_on = 0;
    for (int c = 0; c < chip_count; c++) begin
      pod.fs_credit[c] = 0;
    end
    waited = 0;
    while (waited < limit_cycles) begin
      wait_core(100);
      waited += 100;
      if (fabric.idle() && out_pending(0) == 0 && in_pending(0) == 0 && pod.far_idle()) begin
        break;
      end
    end
    if (waited >= limit_cycles) begin
      void'(out_pending(1));
      void'(in_pending(1));
      fail($sformatf("%s: traffic did not drain in %0d cycles (%0d to far chips and %0d to fab_out pending, %0d far chips with unacked packets)",
                     what, limit_cycles, out_pending(0), in_pending(0), pod.far_busy_chips()));
    end
    wait_core(400);
  endtask

  task automatic traffic(int dests, bit fabric_on, bit far_on, int far_credit);
    for (int c = 0; c < chip_count; c++) begin
      fabric.gen_dest[c] = 0;
    end
    for (int i = 0; i < dests; i++) begin
      int c;
      c = (chip_id + 1 + i * 7) % CHIPS;
      if (dests >= CHIPS) begin
        c = i;
      end
      fabric.gen_dest[c] = 1;
      if (far_on) begin
        pod.fs_credit[c] = far_credit;
      end
    end
    fabric.gen_quota = -1;
    fabric.gen_on = fabric_on;
    pod.lanes_data_on = 1;
  endtask

  function automatic int pick_dest(int index);
    return (chip_id + 1 + index * 7) % CHIPS;
  endfunction

  // COUNTERS
  task automatic read_counters(output logic [31:0] values [COUNTERS]);
    for (int i = 0; i < COUNTERS; i++) begin
      apb.read(12'(R_TX_PACKETS + 4 * i), values[i]);
    end
  endtask

  string counter_names [COUNTERS] = '{"TX_PACKETS", "TX_FLITS", "TX_RESENT_FLITS", "TX_TIMEOUTS", "TX_PATH_FAILS",
                                       "TX_DEST_FAILS", "TX_DISCARDED_FLITS", "TX_DROPPED_PACKETS", "RX_PACKETS",
                                       "RX_CRC_ERRORS", "RX_DUPLICATES", "RX_FAR_AHEAD", "RX_BUSY_DROPS",
                                       "RX_SESSION_DROPS", "ACKS_SENT", "CTL_RECEIVED"};

  function automatic void show_counters(logic [31:0] values [COUNTERS]);
    string line;
    line = "counters:";
    for (int i = 0; i < COUNTERS; i++) begin
      line = {line, $sformatf(" %s=%0d", counter_names[i], values[i])};
    end
    note(line);
  endfunction

  function automatic void expect_counter(logic [31:0] values [COUNTERS], int i, int value, string rule);
    if (int'(values[i]) != value) begin
      fail($sformatf("%s: %s reads %0d, the bench counted %0d", rule, counter_names[i], values[i], value));
    end
  endfunction

  function automatic void expect_counter_min(logic [31:0] values [COUNTERS], int i, int value, string rule);
    if (int'(values[i]) < value) begin
      fail($sformatf("%s: %s reads %0d, at least %0d expected", rule, counter_names[i], values[i], value));
    end
  endfunction

  // Transmit counters that the PHY monitor sees exactly.
  function automatic void check_tx_counters(logic [31:0] values [COUNTERS], string rule);
    expect_counter(values, 0, pod.phy_new_heads - pod.base_new_heads, rule);
    expect_counter(values, 1, pod.phy_flits - pod.base_flits, rule);
    expect_counter(values, 2, pod.phy_resent_flits - pod.base_resent_flits, rule);
    expect_counter(values, 14, pod.phy_ctl_by_type[0] + pod.phy_ctl_by_type[1] + pod.phy_ctl_by_type[2] +
                   pod.phy_ctl_by_type[4] - pod.base_acks, rule);
  endfunction

  function automatic int failed_count(logic [63:0] failed);
    return $countones(failed);
  endfunction

  task automatic read_failed(output logic [63:0] failed);
    logic [31:0] low, high;
    apb.read(R_FAILED_LO, low);
    apb.read(R_FAILED_HI, high);
    failed = {high, low};
  endtask

  // RESULT LINES
  int section_errors = 0;

  function automatic void verdict(string text);
    if (errors == section_errors) begin
      note({"pass ", text});
    end else begin
      note({"FAIL ", text, " (errors above)"});
    end
    section_errors = errors;
  endfunction

  // COMMON START
  task automatic bring_up(string what);
    pod.init(seed);
    fabric.init();
    clear_scoreboards();
    for (int lane = 0; lane < 4; lane++) begin
      rx_phase[lane] = real'(rnd_range(0, 999)) / 1000.0 * rx_period;
      pod.lane_start_ns[lane] = $realtime + 20.0 + real'(rnd_range(0, int'(max_skew_ns * 1000.0))) / 1000.0;
      if (fixed_skew) begin
        pod.lane_start_ns[lane] = $realtime + 20.0 + lane_skew_ns[lane];
      end
    end
    apb_phase = real'(rnd_range(0, 9999)) / 1000.0;
    pod.am_interval = am_interval;
    clock_epoch++;
    clocks_go = 1;
    #100.0;
    apb_rst_n = 1'b1;
    #3.0;
    rx_rst_n = 4'hF;
    #5.0;
    core_rst_n = 1'b1;
    started = 1;
    wait_apb(2);
    note($sformatf("%s: chip %0d, session %0d, rx period %0.4f ns, lane starts %0.3f %0.3f %0.3f %0.3f ns",
                   what, chip_id, session, rx_period, pod.lane_start_ns[0], pod.lane_start_ns[1],
                   pod.lane_start_ns[2], pod.lane_start_ns[3]));
  endtask

  // FINISH
  task automatic finish_run();
    end_of_test();
    report_run();
  endtask

  task automatic report_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  task automatic end_of_test();
    int lost_out, lost_in;
    lost_out = 0;
    lost_in = 0;
    for (int c = 0; c < chip_count; c++) begin
      for (int k = 0; k < out_count[c]; k++) begin
        if ((out_state[c][k] & 3) == 0) begin
          fail($sformatf("packet %0d for chip %0d was never delivered", k, c));
        end else if ((out_state[c][k] & 1) == 0) begin
          lost_out++;
        end
      end
      for (int k = 0; k < in_count[c]; k++) begin
        if ((in_state[c][k] & 3) == 0) begin
          fail($sformatf("packet %0d from chip %0d (seq %0d) was never delivered at fab_out", k, c, in_seq[c][k]));
        end else if ((in_state[c][k] & 1) == 0) begin
          lost_in++;
        end
      end
    end
    note($sformatf("summary: %0d packets to far chips delivered (%0d lost to resets or failures), %0d packets to fab_out (%0d lost to resets, %0d delivered again after a core reset)",
                   out_delivered, lost_out, in_delivered, lost_in, fabric.repeats));
    note($sformatf("summary: PHY %0d flits, %0d new heads, %0d resent heads, %0d control; lanes %0d data and %0d control flits, %0d markers, %0d corrupted",
                   pod.phy_flits, pod.phy_new_heads, pod.phy_resent_heads, pod.phy_ctl_flits,
                   pod.lane_data_flits, pod.lane_ctl_flits, pod.lane_markers, pod.lane_crc_injected));
    note($sformatf("summary: far chips %0d timeouts, %0d path switches, %0d duplicates seen, %0d busy seen, %0d stale control flits, %0d core resets",
                   pod.far_timeouts, pod.far_path_switches, pod.far_dup_seen, pod.far_busy_seen, pod.far_stale_ctl, core_resets));
    note($sformatf("cycles %0d", cycles));
  endtask

  // NEXT TEST OF A SEQUENCE
  // Every domain goes into reset, and the bench returns to the state of a fresh run with the next seed,
  // so the test starts as it would in a run of its own.
  task automatic next_test(int test_seed);
    started = 0;
    port_may_run = 0;
    fabric.gen_on = 0;
    pod.lanes_data_on = 0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    rx_rst_n = '0;
    #100.0;
    pod.restart();
    fabric.restart();

    // settings
    am_interval = 64;
    timeout_ticks = 600;
    prescale = 0;
    retry_limit = 4;
    ack_count = 4;
    ack_age = 32;
    max_skew_ns = 8.0;
    fixed_skew = 0;
    core_resets = 0;

    // scoreboards
    strict_order = 1;
    out_delivered = 0;
    out_injected_flits = 0;
    in_delivered = 0;
    in_delivered_flits = 0;
    clear_scoreboards();

    seed = test_seed;
    draw_run_settings();
  endtask

  initial begin
    wait (clocks_go);
    #(real'(watchdog_ns));
    fail($sformatf("watchdog: test %s still running after %0d ns", test, watchdog_ns));
    finish_run();
  end

  // TESTS

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    logic [31:0] values [COUNTERS];
    real tx_gbps, rx_gbps;
    int  min_flits;
    rx_period = 0.9997;
    am_interval = 256;
    timeout_ticks = 3000;
    ack_count = 4;
    ack_age = 64;
    pod.far_ack_count = 4;
    pod.far_ack_age = 100;
    pod.far_timeout = 6000;
    bring_up("workload");
    pod.ready_mode = 1;
    start_port("workload");
    traffic(CHIPS, 1, 1, -1);
    wait_core(3000);
    pod.meas_start_req = 1;
    wait_core(20000);
    pod.meas_stop_req = 1;
    while (pod.meas_on || pod.meas_stop_req) begin
      @(posedge core_clk);
    end
    tx_gbps = real'(pod.meas_tx_flits) * 256.0 / (real'(pod.meas_tx_cycles) * core_period);
    rx_gbps = real'(pod.meas_rx_slots) * 256.0 / (real'(pod.meas_rx_cycles) * rx_period);
    note($sformatf("R9: %0d flits taken by the PHY in %0d cycles (%0d ready periods), %0d lane slots in %0d rx_clk0 cycles",
                   pod.meas_tx_flits, pod.meas_tx_cycles, pod.meas_tx_cycles / 27, pod.meas_rx_slots, pod.meas_rx_cycles));
    $display("FIGURE tx_gbps %0.2f", tx_gbps);
    $display("FIGURE rx_gbps %0.2f", rx_gbps);
    if (tx_gbps < 256.0) begin
      fail($sformatf("R9: tx_gbps %0.2f below 256", tx_gbps));
    end
    if (rx_gbps < 256.0) begin
      fail($sformatf("R9: rx_gbps %0.2f below 256", rx_gbps));
    end
    // CHIPS AT OR ABOVE DESTS
    for (int i = 0; i < 4; i++) begin
      fabric.queue_packet(rnd_range(CHIPS, ID_SPACE - 1), rnd_range(2, 9));
    end
    pod.send_untracked(rnd_range(CHIPS, ID_SPACE - 1), CT_OFFER);
    pod.send_untracked(rnd_range(CHIPS, ID_SPACE - 1), CT_ACK);
    apb.write(R_RESYNC, 32'(CHIPS + 8));
    apb.write(R_PATH_CLEAR, 32'(CHIPS + 8));
    drain("workload", 30000);
    apb.expect_read(R_FAILED_HI, 32'd0, 32'hFFFF_FFFF, "untracked chips: FAILED_HI");
    read_counters(values);
    show_counters(values);
    expect_counter(values, 6, 0, "untracked chips: RESYNC of a chip at or above DESTS ignored");
    expect_counter(values, 7, fabric.untracked, "untracked chips: packets for chips at or above DESTS dropped and counted");
    expect_counter(values, 13, 4, "untracked chips: two heads and two control flits from chips at or above DESTS");
    if (int'(values[15]) < pod.lane_ctl_flits || int'(values[15]) > pod.lane_ctl_flits + 2) begin
      fail($sformatf("workload: CTL_RECEIVED reads %0d, the far chips sent %0d control flits", values[15], pod.lane_ctl_flits));
    end
    verdict($sformatf("untracked chips: %0d packets for chips %0d to 63 taken and dropped, heads and control flits from them dropped without a reply, RESYNC and PATH_CLEAR of chip %0d ignored",
                      fabric.untracked, CHIPS, CHIPS + 8));
    check_tx_counters(values, "workload");
    expect_counter(values, 3, 0, "workload");
    expect_counter(values, 4, 0, "workload");
    expect_counter(values, 5, 0, "workload");
    expect_counter(values, 8, in_delivered, "workload");
    expect_counter(values, 9, 0, "workload");
    expect_counter(values, 10, 0, "workload");
    expect_counter(values, 12, 0, "workload");
    min_flits = 1 << 30;
    for (int c = 0; c < chip_count; c++) begin
      int flits;
      flits = fabric.inj_flits_to[c];
      if (flits < min_flits) begin
        min_flits = flits;
      end
    end
    verdict($sformatf("workload: all %0d destinations active, every one got at least %0d flits, %0s its %0d-flit window",
                   CHIPS, min_flits, min_flits >= WINDOW ? "wrapping" : "not wrapping", WINDOW));
    $display("FIGURE cycles %0d", cycles);
  endtask

  // WORKLOAD AT THE RESET SETTINGS
  // TIMEOUT, PRESCALE and ACK_CFG keep their reset values, and the far chips are 5 ns away and ack at the
  // same settings. The last ack of a full window has no successor until the timeout, so an ack that release
  // loses stops its destination for about 12 us. The far chips of every fourth destination hold their acks
  // until those windows are full and then send them together, so that such last acks meet at release.
  task automatic test_reset_rate(string what, int length);
    logic [31:0] values [COUNTERS];
    real tx_gbps, rx_gbps;
    rx_period = 0.9997;
    am_interval = 256;
    timeout_ticks = 1024;
    prescale = 15;
    ack_count = 4;
    ack_age = 16;
    pod.far_ack_count = 4;
    pod.far_ack_age = 256;
    pod.far_timeout = 40000;
    pod.out_latency = int'(5.0 / core_period);
    pod.in_latency = int'(5.0 / core_period);
    bring_up(what);
    pod.ready_mode = 1;
    start_port(what);
    fabric.gen_fixed_len = length;
    traffic(CHIPS, 1, 1, -1);
    for (int c = 0; c < CHIPS; c += 2) begin
      pod.hold_acks[c] = 1;
    end
    wait_core(3000);
    for (int c = 0; c < CHIPS; c += 2) begin
      pod.release_acks(c);
    end
    wait_core(1000);
    pod.meas_start_req = 1;
    wait_core(6000);
    pod.meas_stop_req = 1;
    while (pod.meas_on || pod.meas_stop_req) begin
      @(posedge core_clk);
    end
    tx_gbps = real'(pod.meas_tx_flits) * 256.0 / (real'(pod.meas_tx_cycles) * core_period);
    rx_gbps = real'(pod.meas_rx_slots) * 256.0 / (real'(pod.meas_rx_cycles) * rx_period);
    $display("FIGURE %s_tx_gbps %0.2f", what, tx_gbps);
    $display("FIGURE %s_rx_gbps %0.2f", what, rx_gbps);
    if (tx_gbps < 256.0) begin
      fail($sformatf("%s: tx_gbps %0.2f below 256", what, tx_gbps));
    end
    drain(what, 30000);
    fabric.gen_fixed_len = 0;
    read_counters(values);
    show_counters(values);
    check_tx_counters(values, what);
    expect_counter(values, 3, 0, what);
    verdict($sformatf("%s: all %0d destinations active with %0s at the reset timeout and ack settings, %0.2f Gb/s sent, no timeout",
                      what, CHIPS, length == 0 ? "packets of 2 to 9 flits" : $sformatf("packets of %0d flits", length), tx_gbps));
  endtask

  // UNCONTENDED TIMEOUTS, LOST LAST ACK, SAME-DESTINATION RACES
  task automatic measure_timeout(int dst, int len, bit lose_ack, output int figure);
    longint deadline;
    pod.tm_active = 1;
    pod.tm_dst = dst;
    pod.tm_head_cycle = -1;
    pod.tm_resend_cycle = -1;
    pod.tm_seq_known = 0;
    if (lose_ack) begin
      pod.drop_next_ack[dst] = 1;
    end else begin
      pod.drop_next_out[dst] = 1;
    end
    fabric.queue_packet(dst, len);
    deadline = cycles + 4 * timeout_ticks * (prescale + 1) + 2000;
    while (pod.tm_resend_cycle < 0 && cycles < deadline) begin
      wait_core(1);
    end
    pod.tm_active = 0;
    if (pod.tm_resend_cycle < 0) begin
      fail($sformatf("timeout: no resend to %0d after the packet was lost", dst));
      figure = 999;
      return;
    end
    figure = int'(pod.tm_resend_cycle - pod.tm_head_cycle) - timeout_ticks * (prescale + 1);
    if (pod.tm_resend_path != pod.tm_head_path) begin
      fail($sformatf("R10: the first timeout after progress moved destination %0d to the other path", dst));
    end
  endtask

  task automatic test_timeout();
    logic [31:0] values [COUNTERS];
    logic [63:0] failed;
    int figure, worst, dests [4];
    timeout_ticks = 300;
    retry_limit = 3;
    bring_up("timeout");
    start_port("timeout");
    pod.lanes_data_on = 1;
    for (int i = 0; i < 4; i++) begin
      dests[i] = pick_dest(i * 5);
      fabric.queue_packet(dests[i], rnd_range(2, 9));
    end
    drain("timeout warm-up", 20000);
    worst = 0;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 4; i++) begin
        measure_timeout(dests[i], rnd_range(2, 9), 0, figure);
        note($sformatf("timeout: destination %0d, first resent flit %0d cycles after the deadline", dests[i], figure));
        if (figure > worst) begin
          worst = figure;
        end
        drain("timeout", 20000);
      end
    end
    $display("FIGURE timeout_cycles %0d", worst);
    if (worst > 12) begin
      fail($sformatf("timeout: %0d cycles from deadline to the first resent flit, 12 allowed", worst));
    end

    // LOST LAST ACK
    begin
      int before_dups;
      before_dups = pod.far_dup_seen;
      measure_timeout(dests[1], 4, 1, figure);
      drain("R6 lost ack", 20000);
      read_failed(failed);
      if (failed != 0) begin
        fail($sformatf("R6: destination failed after a lost ack (FAILED 0x%016h)", failed));
      end
      if (pod.far_dup_seen == before_dups) begin
        fail("R6: the resend after a lost ack never reached the far chip as a duplicate");
      end
      verdict($sformatf("R6: last ack lost, resent on the same path after %0d cycles, duplicate acked, destination healthy", figure));
    end

    // SAME DESTINATION FROM THREE PORTS
    begin
      int d, before_timeouts;
      d = dests[2];
      before_timeouts = pod.phy_resent_heads;
      apb.write(R_TIMEOUT, 32'd120);
      timeout_ticks = 120;
      pod.far_ack_count = 1;
      pod.out_latency = 40;
      pod.in_latency = 40;
      for (int c = 0; c < chip_count; c++) begin
        fabric.gen_dest[c] = c == d;
      end
      strict_order = 0;
      fabric.gen_quota = 400;
      fabric.gen_on = 1;
      for (int i = 0; i < 40; i++) begin
        wait_core(200);
        pod.drop_next_out[d] = chance(300) ? 1 : 0;
      end
      drain("R7", 40000);
      read_failed(failed);
      if (failed != 0) begin
        fail($sformatf("R7: destination %0d failed under racing acks and timeouts (FAILED 0x%016h)", d, failed));
      end
      verdict($sformatf("R7: destination %0d with injection, release and timeouts racing: %0d resent packets, all delivered once",
                     d, pod.phy_resent_heads - before_timeouts));
    end
    // ACK LANDING AROUND THE DEADLINE
    // The held ack is let go one cycle later in each round, so that some round lands in the cycle of the timeout pick.
    begin
      int d, resends_before;
      logic [63:0] failed;
      d = dests[0];
      resends_before = pod.phy_resent_heads;
      for (int c = 0; c < chip_count; c++) begin
        fabric.gen_dest[c] = 0;
      end
      for (int offset = 0; offset < 90; offset++) begin
        pod.hold_acks[d] = 1;
        pod.tm_active = 1;
        pod.tm_dst = d;
        pod.tm_head_cycle = -1;
        pod.tm_resend_cycle = -1;
        pod.tm_seq_known = 0;
        fabric.queue_packet(d, 2);
        for (int i = 0; i < 2000 && pod.tm_head_cycle < 0; i++) begin
          wait_core(1);
        end
        wait_core(timeout_ticks * (prescale + 1) - 70 + offset);
        pod.release_acks(d);
        wait_core(150);
        pod.tm_active = 0;
      end
      drain("ack at the deadline", 20000);
      read_failed(failed);
      if (failed[d]) begin
        fail($sformatf("ack at the deadline: destination %0d failed", d));
      end
      verdict($sformatf("ack at the deadline: 90 held acks to destination %0d let go one cycle apart around its deadline, %0d resends, every packet delivered once",
                        d, pod.phy_resent_heads - resends_before));
    end

    // RETRY LIMIT AT 0, 4 AND 15
    // A dead destination gets RETRY_LIMIT resends and fails at the next timeout. At 15 the count
    // saturates, so a rule that compares the incremented count never fires there.
    begin
      int d, limits [3], timeouts_before, fails_before, discarded_before, resent_before, timeouts, resends;
      bit seen;
      d = dests[3];
      limits = '{0, 4, 15};
      foreach (limits[i]) begin
        apb.write(R_RETRY_LIMIT, 32'(limits[i]));
        read_counters(values);
        timeouts_before = int'(values[3]);
        fails_before = int'(values[5]);
        discarded_before = int'(values[6]);
        resent_before = pod.phy_resent_heads;
        pod.out_block[d] = 1;
        fabric.queue_packet(d, 3);
        wait_failed(d, 1, (limits[i] + 3) * timeout_ticks * (prescale + 1) + 2000, seen);
        wait_core(2 * timeout_ticks * (prescale + 1));
        read_counters(values);
        timeouts = int'(values[3]) - timeouts_before;
        resends = pod.phy_resent_heads - resent_before;
        if (!seen || timeouts != limits[i] + 1 || resends != limits[i]) begin
          fail($sformatf("retry limit %0d: destination %0d failed %0d after %0d timeouts and %0d resends, %0d and %0d expected",
                         limits[i], d, seen, timeouts, resends, limits[i] + 1, limits[i]));
        end
        expect_counter(values, 5, fails_before + 1, $sformatf("retry limit %0d", limits[i]));
        expect_counter(values, 6, discarded_before + 3, $sformatf("retry limit %0d", limits[i]));
        mark_out_lost(d);
        pod.out_block[d] = 0;
        apb.write(R_RESYNC, 32'(d));
        wait_failed(d, 0, 10000, seen);
        if (!seen) begin
          fail($sformatf("retry limit %0d: destination %0d still failed after RESYNC", limits[i], d));
        end
        fabric.queue_packet(d, 3);
        drain($sformatf("retry limit %0d", limits[i]), 20000);
        verdict($sformatf("retry limit %0d: dead destination %0d resent %0d times and failed at timeout %0d, back after RESYNC",
                          limits[i], d, resends, timeouts));
      end
      apb.write(R_RETRY_LIMIT, 32'(retry_limit));
    end
    read_counters(values);
    show_counters(values);
    check_tx_counters(values, "timeout");
    expect_counter(values, 5, 3, "timeout");
  endtask

  // PATH FAILURES AND FAILED DESTINATIONS
  task automatic wait_failed(int d, bit value, int limit, output bit seen);
    logic [63:0] failed;
    seen = 0;
    for (int i = 0; i < limit / 200; i++) begin
      read_failed(failed);
      if (failed[d] == value) begin
        seen = 1;
        return;
      end
      wait_core(200);
    end
  endtask

  // The far receiver's base must equal the port's next sequence, and the destination must stay quiet.
  task automatic check_agreement(int d, string rule, output int timeouts);
    logic [31:0] values [COUNTERS];
    logic [63:0] failed;
    read_counters(values);
    timeouts = int'(values[3]);
    wait_core(3 * timeout_ticks * (prescale + 1));
    read_counters(values);
    read_failed(failed);
    if (failed[d]) begin
      fail($sformatf("%s: destination %0d failed", rule, d));
    end
    if (!pod.fr_valid[d] || pod.fr_base[d] != pod.dut_front[d]) begin
      fail($sformatf("%s: far chip %0d expects seq %0d (valid %0d), the port's next sequence is %0d", rule, d, pod.fr_base[d],
                     pod.fr_valid[d], pod.dut_front[d]));
    end
    if (int'(values[3]) != timeouts) begin
      fail($sformatf("%s: %0d timeouts after every packet to %0d was delivered", rule, int'(values[3]) - timeouts, d));
    end
    timeouts = int'(values[3]);
  endtask

  task automatic test_paths();
    logic [31:0] values [COUNTERS];
    logic [63:0] failed;
    int dropped_earlier, d_fail, delivered_before;
    bit seen;
    timeout_ticks = 400;
    retry_limit = 3;
    pod.far_timeout = 1500;
    bring_up("paths");
    start_port("paths");
    strict_order = 0;
    traffic(8, 1, 1, -1);
    fabric.gap_permille = 200;
    pod.idle_gap_permille = 100;
    wait_core(3000);

    // BOTH DIRECTIONS OF ONE PATH
    pod.out_fail[0] = 1;
    pod.in_fail[0] = 1;
    wait_core(6000);
    drain("R1 both directions", 30000);
    read_failed(failed);
    read_counters(values);
    if (failed != 0) begin
      fail($sformatf("R1: a destination failed while path 1 worked (FAILED 0x%016h)", failed));
    end
    if (values[4] == 0) begin
      fail("R1: no path failure counted although path 0 was dead");
    end
    verdict($sformatf("R1: path 0 dead both ways: %0d path failures, all traffic delivered on path 1", values[4]));
    pod.out_fail[0] = 0;
    pod.in_fail[0] = 0;
    for (int i = 0; i < 8; i++) begin
      apb.write(R_PATH_CLEAR, 32'(pick_dest(i)));
    end

    // RETURN DIRECTION ONLY
    traffic(8, 1, 1, -1);
    wait_core(1000);
    pod.in_fail[1] = 1;
    wait_core(6000);
    drain("R1 return direction", 30000);
    read_failed(failed);
    if (failed != 0) begin
      fail($sformatf("R1: a destination failed with only the return direction of path 1 dead (FAILED 0x%016h)", failed));
    end
    verdict("R1: return direction of path 1 dead: acks followed the packets onto path 0, nothing failed");
    pod.in_fail[1] = 0;

    // SINGLE CRC ERROR AFTER A SWITCH
    begin
      int d, figure;
      d = pick_dest(0);
      pod.out_fail[1] = 1;
      traffic(1, 0, 0, 0);
      fabric.queue_packet(d, 3);
      fabric.queue_packet(d, 3);
      drain("R10 switch", 20000);
      pod.tm_active = 1;
      pod.tm_dst = d;
      pod.tm_head_cycle = -1;
      pod.tm_resend_cycle = -1;
      pod.tm_seq_known = 0;
      pod.corrupt_next_out[d] = 1;
      fabric.queue_packet(d, 5);
      drain("R10", 20000);
      pod.tm_active = 0;
      if (pod.tm_resend_cycle < 0) begin
        fail("R10: no resend after a corrupted packet");
      end else if (pod.tm_resend_path != pod.tm_head_path) begin
        fail($sformatf("R10: one CRC error moved destination %0d from path %0d back to the dead path", d, pod.tm_head_path));
      end else begin
        verdict($sformatf("R10: one CRC error on path %0d after a switch: resent on the same path", pod.tm_head_path));
      end
      pod.out_fail[1] = 0;
      apb.write(R_PATH_CLEAR, 32'(d));
    end

    // DESTINATION FAILS, OTHERS FLOW, RESYNC AFTER THE FAR CHIP RESTARTED
    d_fail = pick_dest(3);
    traffic(8, 1, 1, -1);
    fabric.gen_dest[d_fail] = 0;
    pod.out_block[d_fail] = 1;
    pod.in_block[d_fail] = 1;
    for (int i = 0; i < 4; i++) begin
      fabric.queue_packet(d_fail, rnd_range(2, 9));
    end
    wait_failed(d_fail, 1, (retry_limit + 3) * timeout_ticks * (prescale + 1) + 6000, seen);
    if (!seen) begin
      fail($sformatf("R5: destination %0d not failed after %0d timeouts without an answer", d_fail, retry_limit + 1));
    end
    delivered_before = out_delivered;
    read_counters(values);
    dropped_earlier = int'(values[7]);
    for (int i = 0; i < 5; i++) begin
      fabric.queue_packet(d_fail, 4);
    end
    wait_core(3000);
    read_counters(values);
    if (int'(values[7]) < dropped_earlier + 5) begin
      fail($sformatf("R5: packets for failed destination %0d not dropped and counted (TX_DROPPED_PACKETS %0d -> %0d)",
                     d_fail, dropped_earlier, values[7]));
    end
    if (out_delivered == delivered_before) begin
      fail("R5: the other destinations stopped while one destination was failed");
    end
    verdict($sformatf("R5: destination %0d failed, %0d flits discarded, later packets dropped, others delivered %0d packets meanwhile",
                   d_fail, values[6], out_delivered - delivered_before));
    mark_out_lost(d_fail);
    pod.far_chip_reset(d_fail);
    pod.out_block[d_fail] = 0;
    pod.in_block[d_fail] = 0;
    apb.write(R_RESYNC, 32'(d_fail));
    wait_failed(d_fail, 0, 10000, seen);
    if (!seen) begin
      fail($sformatf("resync: destination %0d still failed after RESYNC", d_fail));
    end
    for (int i = 0; i < 6; i++) begin
      fabric.queue_packet(d_fail, rnd_range(2, 9));
    end
    wait_core(4000);
    drain("resync after restart", 30000);
    verdict($sformatf("resync: destination %0d back after RESYNC with a restarted far chip", d_fail));

    // RESYNC AFTER AN OUTAGE TOWARD THE RECEIVER, FAR CHIP STATE KEPT
    begin
      int d, timeouts;
      d = pick_dest(5);
      traffic(8, 1, 1, -1);
      wait_core(1500);
      fabric.gen_dest[d] = 0;
      pod.out_block[d] = 1;
      for (int i = 0; i < 4; i++) begin
        fabric.queue_packet(d, rnd_range(2, 9));
      end
      wait_failed(d, 1, (retry_limit + 3) * timeout_ticks * (prescale + 1) + 6000, seen);
      if (!seen) begin
        fail($sformatf("resync_keeps_base: destination %0d not failed after the outage", d));
      end
      mark_out_lost(d);
      pod.out_block[d] = 0;
      apb.write(R_RESYNC, 32'(d));
      wait_failed(d, 0, 10000, seen);
      if (!seen) begin
        fail($sformatf("resync_keeps_base: destination %0d still failed after RESYNC", d));
      end
      for (int i = 0; i < 20; i++) begin
        fabric.queue_packet(d, rnd_range(2, 9));
      end
      drain("resync_keeps_base", 30000);
      check_agreement(d, "resync_keeps_base", timeouts);
      verdict($sformatf("resync_keeps_base: far end kept its base through the outage, RESYNC moved it up %0d times, 20 packets delivered once and acked",
                        pod.far_slides));
    end

    // STALE FIRST OFFER AFTER THE RECEIVER RESTARTED
    begin
      int d, timeouts, reoffers_before;
      d = pick_dest(20);
      traffic(8, 1, 1, -1);
      reoffers_before = pod.phy_ctl_by_type[CT_OFFER];
      pod.stale_offer_delay[d] = 4000;
      for (int i = 0; i < 3; i++) begin
        fabric.queue_packet(d, 3);
      end
      wait_core(300);
      mark_out_lost(d);
      apb.write(R_RESYNC, 32'(d));
      wait_core(800);
      if (!pod.fr_valid[d] || pod.fr_base[d] != pod.dut_front[d]) begin
        fail($sformatf("agreement: RESYNC offer to %0d not taken (far base %0d, next sequence %0d)", d, pod.fr_base[d], pod.dut_front[d]));
      end
      pod.far_chip_reset(d);
      wait_core(3600);
      if (!pod.stale_offer_taken[d]) begin
        fail("agreement: no first offer was held back");
      end
      for (int i = 0; i < 10; i++) begin
        fabric.queue_packet(d, rnd_range(2, 9));
      end
      drain("agreement", 30000);
      pod.stale_offer_delay[d] = 0;
      check_agreement(d, "agreement", timeouts);
      verdict($sformatf("agreement: first offer (start %0d) arrived after RESYNC, sync and a far chip restart, port offered %0d times in all, 10 packets delivered once",
                        pod.stale_offer_start[d], pod.phy_ctl_by_type[CT_OFFER] - reoffers_before));
    end
    read_counters(values);
    show_counters(values);
    check_tx_counters(values, "paths");
  endtask

  // RESEND RACING RELEASE AND INJECTION, ROOM, DEDUP OFFSETS
  task automatic test_window();
    logic [31:0] values [COUNTERS];
    int d, c;
    timeout_ticks = 250;
    retry_limit = 8;
    bring_up("window");
    start_port("window");
    pod.lanes_data_on = 1;
    d = pick_dest(2);
    pod.room_check = 1;
    pod.far_ack_count = 1;
    strict_order = 0;
    for (int c2 = 0; c2 < chip_count; c2++) begin
      fabric.gen_dest[c2] = 0;
    end
    for (int round = 0; round < 12; round++) begin
      int delay;
      delay = round * 6;
      pod.hold_acks[d] = 1;
      for (int i = 0; i < WINDOW / 8; i++) begin
        fabric.queue_packet(d, 8);
      end
      for (int i = 0; i < 4; i++) begin
        fabric.queue_packet(d, rnd_range(2, 9));
      end
      pod.tm_active = 1;
      pod.tm_dst = d;
      pod.tm_head_cycle = -1;
      pod.tm_resend_cycle = -1;
      pod.tm_seq_known = 0;
      for (int i = 0; i < 4 * timeout_ticks + 2000 && pod.tm_resend_cycle < 0; i++) begin
        wait_core(1);
      end
      if (pod.tm_resend_cycle < 0) begin
        fail("R2: no resend of the full window");
      end
      pod.tm_active = 0;
      for (int i = 0; i < delay; i++) begin
        wait_core(1);
      end
      pod.release_acks(d);
      drain("R2", 20000);
    end
    verdict("R2: 12 resends of a full window with the delayed ack landing 0 to 66 cycles into the resend, injection waiting: every packet delivered once with its own data");
    if (pod.room_violations > 3) begin
      fail($sformatf("room_from_resend: %0d more heads admitted beyond the window", pod.room_violations - 3));
    end
    if (pod.room_violations == 0) begin
      verdict($sformatf("room_from_resend: packets offered during each resend waited for acks, never more than %0d unacked flits", WINDOW));
    end else begin
      verdict($sformatf("room_from_resend: %0d heads admitted beyond the %0d-flit window during a resend", pod.room_violations, WINDOW));
    end

    // PACKET ADMITTED DURING A RESEND
    begin
      int first, expected, admitted;
      string order;
      pod.hold_acks[d] = 1;
      pod.ready_mode = 1;
      for (int i = 0; i < 5; i++) begin
        fabric.queue_packet(d, 9);
      end
      wait_core(150);
      first = (int'(pod.dut_front[d]) + 4096 - 5) % 4096;
      pod.log_heads.delete();
      pod.log_dst = d;
      pod.log_on = 1;
      pod.tm_active = 1;
      pod.tm_dst = d;
      pod.tm_head_cycle = -1;
      pod.tm_resend_cycle = -1;
      pod.tm_seq_known = 0;
      for (int i = 0; i < 4 * timeout_ticks + 2000 && pod.log_heads.size() == 0; i++) begin
        wait_core(1);
      end
      pod.tm_active = 0;
      admitted = fabric.injected;
      fabric.queue_packet(d, 2);
      pod.ready_mode = 3;
      wait_core(40);
      pod.ready_mode = 1;
      while (fabric.injected == admitted) begin
        wait_core(1);
      end
      admitted = pod.log_heads.size();
      wait_core(300);
      pod.log_on = 0;
      pod.ready_mode = 0;
      pod.release_acks(d);
      drain("resend_to_tail", 20000);
      order = "";
      foreach (pod.log_heads[i]) begin
        order = {order, $sformatf(" %0d", pod.log_heads[i] % 4096)};
        if (pod.log_heads[i] >= 4096) begin
          order = {order, "r"};
        end
      end
      expected = (first + 5) % 4096;
      if (pod.log_heads.size() < 6 || admitted >= 5) begin
        fail($sformatf("resend_to_tail: packet not admitted during the resend (%0d resent heads before it), heads:%s", admitted, order));
      end else begin
        for (int i = 0; i < 5; i++) begin
          if (pod.log_heads[i] != 4096 + (first + i) % 4096) begin
            fail($sformatf("resend_to_tail: resend of %0d to %0d not in order, heads:%s", first % 4096, (first + 4) % 4096, order));
            break;
          end
        end
        if (pod.log_heads[5] != expected) begin
          fail($sformatf("resend_to_tail: packet admitted during the resend (seq %0d) not sent as new right after it, heads:%s",
                         expected, order));
        end
        for (int i = 6; i < pod.log_heads.size() && pod.log_heads[i] != 4096 + first; i++) begin
          if (pod.log_heads[i] % 4096 == expected) begin
            fail($sformatf("resend_to_tail: seq %0d sent again before its timeout, heads:%s", expected, order));
          end
        end
      end
      verdict($sformatf("resend_to_tail: packet admitted after %0d of 5 resent heads went out as new after the resend, heads:%s",
                        admitted, order));
    end

    // BACK-TO-BACK CLAIMS
    // A head claims its sequence and slots as it issues into the egress, three stages before the PHY
    // port takes it, so the next packet to the same destination already sees the claim. The packets
    // are lost once, and the resend reads each one back from its own slots.
    begin
      int heads, flits, resent_before;
      longint head_at [3], flit_at [4], ready_at;
      logic [11:0] head_seq [3], first;
      logic [255:0] flit_data [4];
      first = pod.dut_front[d];
      resent_before = pod.phy_resent_heads;
      pod.drop_next_out[d] = 3;
      fabric.queue_packet(d, 9);
      fabric.queue_packet(d, 2);
      fabric.queue_packet(d, 2);
      heads = 0;
      for (int i = 0; i < 2000 && heads < 3; i++) begin
        @(posedge core_clk);
        if (phy_tx_valid === 1'b1 && phy_tx_ready === 1'b1 && phy_tx_data[223:222] == KIND_HEAD && int'(phy_tx_data[221:216]) == d) begin
          head_at[heads] = cycles;
          head_seq[heads] = phy_tx_data[209:198];
          heads++;
        end
      end
      if (heads < 3 || head_seq[0] != first || head_seq[1] != first + 12'd1 || head_seq[2] != first + 12'd2 ||
          head_at[1] - head_at[0] != 9 || head_at[2] - head_at[1] != 2) begin
        fail($sformatf("claims: heads to %0d with PHY ready carried seq %0d %0d %0d at cycles +0 +%0d +%0d, %0d %0d %0d at +0 +9 +11 expected",
                       d, head_seq[0], head_seq[1], head_seq[2], head_at[1] - head_at[0], head_at[2] - head_at[0],
                       first, first + 12'd1, first + 12'd2));
      end
      drain("claims, ready", 20000);

      // Both packets issue while the PHY port is not ready, so the second head is claimed before the
      // first one is taken.
      pod.ready_mode = 3;
      wait_core(2);
      first = pod.dut_front[d];
      pod.drop_next_out[d] = 2;
      fabric.queue_packet(d, 2);
      fabric.queue_packet(d, 2);
      wait_core(60);
      ready_at = cycles;
      pod.ready_mode = 0;
      flits = 0;
      for (int i = 0; i < 200 && flits < 4; i++) begin
        @(posedge core_clk);
        if (phy_tx_valid === 1'b1 && phy_tx_ready === 1'b1) begin
          flit_at[flits] = cycles;
          flit_data[flits] = phy_tx_data;
          flits++;
        end
      end
      if (flits < 4 || flit_at[0] - ready_at > 3 || flit_at[3] - flit_at[0] != 3 ||
          flit_data[0][223:222] != KIND_HEAD || flit_data[2][223:222] != KIND_HEAD ||
          flit_data[0][209:198] != first || flit_data[2][209:198] != first + 12'd1) begin
        fail($sformatf("claims: two packets to %0d queued behind a PHY port not ready left with seq %0d and %0d, %0d cycles after ready and %0d cycles apart",
                       d, flit_data[0][209:198], flit_data[2][209:198], flit_at[0] - ready_at, flit_at[2] - flit_at[0]));
      end
      drain("claims, not ready", 20000);
      if (pod.phy_resent_heads - resent_before < 5) begin
        fail($sformatf("claims: %0d resent heads after 5 packets to %0d were lost", pod.phy_resent_heads - resent_before, d));
      end
      verdict($sformatf("claims: packets to %0d back to back with the PHY ready, and two behind a PHY not ready, got consecutive sequences and their own slots on the resend",
                        d));
    end

    // TRAFFIC AFTER A RESEND
    // The resend pointer keeps the slot where the last resend ended. Room counts from it only
    // during a resend, or three windows of traffic after it would find no room and stop.
    begin
      int e, first_e, delivered_e, timeouts_before;
      e = pick_dest(7);
      pod.drop_next_out[d] = 1;
      fabric.queue_packet(d, 4);
      drain("after a resend, lost packet", 20000);
      read_counters(values);
      timeouts_before = int'(values[3]);
      first_e = out_count[e];
      for (int i = 0; i < 3 * WINDOW / 8; i++) begin
        fabric.queue_packet(d, 8);
      end
      fabric.queue_packet(e, 3);
      fabric.queue_packet(e, 3);
      drain("after a resend", 30000);
      read_counters(values);
      delivered_e = 0;
      for (int k = first_e; k < out_count[e]; k++) begin
        delivered_e += (out_state[e][k] & 1);
      end
      if (int'(values[3]) != timeouts_before || delivered_e != 2) begin
        fail($sformatf("after a resend: %0d timeouts and %0d of 2 packets to %0d delivered behind %0d flits to %0d",
                       int'(values[3]) - timeouts_before, delivered_e, e, 3 * WINDOW, d));
      end
      verdict($sformatf("after a resend: %0d flits to %0d with acks flowing, no timeout, then 2 packets to %0d",
                        3 * WINDOW, d, e));
    end
    pod.room_check = 0;

    // DEDUP OFFSETS FROM ONE SOURCE
    c = pick_dest(6);
    in_order_free[c] = 1;
    pod.far_window = 1000;
    pod.far_timeout = 20000;
    pod.far_fixed_len = 2;
    pod.fs_credit[c] = 1;
    wait_core(2000);
    drain("R12 sync", 20000);
    begin
      int delivered_before;
      delivered_before = in_delivered;
      pod.fs_credit[c] = 60;
      wait_core(1000);
      drain("back to back", 20000);
      verdict($sformatf("dedup: %0d two-flit packets from chip %0d back to back at line rate, each committed once", in_delivered - delivered_before, c));
    end
    pod.hold_sends[c] = 1;
    for (int i = 0; i < 256; i++) begin
      pod.create_packet(c);
    end
    void'(pod.fs_send[c].pop_front());
    pod.fs_send[c].push_back(pod.fs_win[c][0]);
    pod.hold_sends[c] = 0;
    drain("R12 offsets", 40000);
    begin
      int offsets [4];
      bit behind [4];
      offsets = '{256, 4095, 2047, 2048};
      behind = '{0, 1, 0, 1};
      for (int i = 0; i < 4; i++) begin
        int far_ahead_before, dup_before;
        read_counters(values);
        far_ahead_before = int'(values[11]);
        dup_before = int'(values[10]);
        pod.send_ghost(c, pod.fs_next_seq[c] + 12'(offsets[i]));
        wait_core(1500);
        read_counters(values);
        if (int'(values[11]) != far_ahead_before + (behind[i] ? 0 : 1) || int'(values[10]) != dup_before + (behind[i] ? 1 : 0)) begin
          string expected;
          if (behind[i]) begin
            expected = "a duplicate";
          end else begin
            expected = "far ahead";
          end
          fail($sformatf("R12: a head at offset %0d from the base counted %0d far ahead and %0d duplicates, expected %s",
                         offsets[i], int'(values[11]) - far_ahead_before, int'(values[10]) - dup_before, expected));
        end
      end
    end
    pod.far_fixed_len = 0;
    verdict("R12: offsets 1 to 255 taken out of order and released by offset 0, offsets 256 and 2047 dropped as far ahead, offsets 2048 and 4095 dropped as duplicates");
    read_counters(values);
    show_counters(values);
    check_tx_counters(values, "window");
  endtask

  // DELIVERY STALLS AND BUSY ACKS
  task automatic test_stall();
    logic [31:0] values [COUNTERS];
    logic [63:0] failed;
    int backlog, worst, settle;
    timeout_ticks = 500;
    retry_limit = 2;
    rx_period = 0.9997;
    pod.far_ack_count = 4;
    pod.far_timeout = 3000;
    bring_up("stall");
    start_port("stall");
    fabric.ready_mode = 1;
    traffic(CHIPS, 0, 1, -1);
    worst = 0;
    for (int i = 0; i < 100; i++) begin
      wait_core(100);
      backlog = pod.lane_data_flits - fabric.delivered_flits;
      if (backlog > worst) begin
        worst = backlog;
      end
    end
    fabric.ready_mode = 0;
    settle = -1;
    for (int i = 0; i < 40; i++) begin
      wait_core(50);
      backlog = pod.lane_data_flits - fabric.delivered_flits;
      if (backlog <= 40) begin
        settle = (i + 1) * 50;
        break;
      end
    end
    read_counters(values);
    if (settle < 0) begin
      fail($sformatf("R3: backlog still %0d flits 2000 cycles after the stalls ended at line rate", backlog));
    end
    if (values[12] != 0) begin
      fail($sformatf("R3: %0d packets dropped for a full buffer during short stalls", values[12]));
    end
    verdict($sformatf("R3: %0d stalls of 1 to 50 cycles at line rate, peak backlog %0d flits, back under 40 within %0d cycles, no drop",
                   fabric.stalls, worst, settle));

    // LONG STALL: THE PORT SENDS BUSY
    strict_order = 0;
    fabric.ready_mode = 2;
    wait_core(3000);
    fabric.ready_mode = 0;
    wait_core(3000);
    read_counters(values);
    if (values[12] == 0 || pod.far_busy_seen == 0) begin
      fail($sformatf("R6: a 3000-cycle delivery stall gave %0d busy drops and %0d busy acks", values[12], pod.far_busy_seen));
    end
    drain("R6 busy", 40000);
    verdict($sformatf("R6: 3000-cycle delivery stall: %0d busy drops, %0d busy acks, every packet delivered once", values[12], pod.far_busy_seen));

    // FAR END BUSY: THE PORT KEEPS A HEALTHY DESTINATION
    begin
      int d, path_fails;
      d = pick_dest(1);
      read_counters(values);
      path_fails = int'(values[4]);
      pod.far_busy[d] = 1;
      for (int c = 0; c < chip_count; c++) begin
        fabric.gen_dest[c] = c == d;
      end
      fabric.gen_quota = 6;
      fabric.gen_on = 1;
      wait_core(10 * timeout_ticks * (prescale + 1));
      read_failed(failed);
      read_counters(values);
      if (failed[d]) begin
        fail($sformatf("busy: destination %0d failed although its far end answered BUSY", d));
      end
      if (int'(values[4]) != path_fails) begin
        fail($sformatf("busy: BUSY answers led to %0d path failures", int'(values[4]) - path_fails));
      end
      pod.far_busy[d] = 0;
      drain("busy", 20000);
      verdict($sformatf("busy: far end busy for %0d timeouts with RETRY_LIMIT %0d: destination kept, no path failure",
                     10, retry_limit));
    end

    // A BUSY FAR END HOLDS EVERY DESTINATION UNTIL ITS PORT IS DISABLED
    // The window of d fills and its next packet blocks injection for e as well. The far port is then
    // disabled and answers nothing, so d fails RETRY_LIMIT + 1 timeouts after the last BUSY.
    begin
      int d, e, first_e, delivered_e, ready_cycles, busy_sent, timeouts, dropped, discarded;
      logic [31:0] start_values [COUNTERS];
      bit seen;
      d = pick_dest(2);
      e = pick_dest(3);
      pod.far_busy[d] = 1;
      first_e = out_count[e];
      read_counters(start_values);
      for (int i = 0; i < WINDOW / 8 + 1; i++) begin
        fabric.queue_packet(d, 8);
      end
      for (int i = 0; i < 3; i++) begin
        fabric.queue_packet(e, 4);
      end
      wait_core(6 * timeout_ticks * (prescale + 1));
      ready_cycles = 0;
      for (int i = 0; i < 2 * timeout_ticks * (prescale + 1); i++) begin
        @(posedge core_clk);
        ready_cycles += (fab_in_ready === 1'b1);
      end
      read_failed(failed);
      read_counters(values);
      delivered_e = 0;
      for (int k = first_e; k < out_count[e]; k++) begin
        delivered_e += (out_state[e][k] & 1);
      end
      if (failed[d] || int'(values[5]) != int'(start_values[5]) || int'(values[4]) != int'(start_values[4])) begin
        fail($sformatf("busy hold: destination %0d failed %0d, %0d destination and %0d path failures while its far end answered BUSY",
                       d, failed[d], values[5] - start_values[5], values[4] - start_values[4]));
      end
      if (int'(values[3]) - int'(start_values[3]) < 4 || int'(values[2]) == int'(start_values[2])) begin
        fail($sformatf("busy hold: %0d timeouts and %0d resent flits while destination %0d answered BUSY", values[3] - start_values[3],
                       values[2] - start_values[2], d));
      end
      if (ready_cycles != 0 || delivered_e != 0) begin
        fail($sformatf("busy hold: fab_in_ready high in %0d cycles and %0d packets to %0d delivered behind a full window to %0d",
                       ready_cycles, delivered_e, e, d));
      end
      verdict($sformatf("busy hold: far end %0d busy, %0d timeouts and %0d resent flits without a failure, fab_in_ready low and destination %0d held",
                        d, values[3] - start_values[3], values[2] - start_values[2], e));

      // The block waits until the BUSYs of one resend have landed, well start_values the next deadline.
      busy_sent = pod.far_busy_sent;
      while (pod.far_busy_sent == busy_sent) begin
        @(posedge core_clk);
      end
      wait_core(200);
      pod.out_block[d] = 1;
      pod.in_block[d] = 1;
      read_counters(start_values);
      wait_failed(d, 1, (retry_limit + 3) * (timeout_ticks * (prescale + 1) + 200) + 2000, seen);
      mark_out_lost(d);
      drain("busy hold", 20000);
      read_counters(values);
      timeouts = int'(values[3]) - int'(start_values[3]);
      discarded = int'(values[6]) - int'(start_values[6]);
      dropped = int'(values[7]) - int'(start_values[7]);
      delivered_e = 0;
      for (int k = first_e; k < out_count[e]; k++) begin
        delivered_e += (out_state[e][k] & 1);
      end
      if (!seen || timeouts != retry_limit + 1 || int'(values[5]) != int'(start_values[5]) + 1) begin
        fail($sformatf("busy hold: destination %0d failed %0d after %0d timeouts once its far port answered nothing, %0d expected",
                       d, seen, timeouts, retry_limit + 1));
      end
      if (discarded != WINDOW || dropped != 1 || delivered_e != 3) begin
        fail($sformatf("busy hold: %0d flits discarded, %0d packets dropped and %0d of 3 packets to %0d delivered after the failure",
                       discarded, dropped, delivered_e, e));
      end
      verdict($sformatf("busy hold: far port %0d disabled, failed after %0d timeouts with RETRY_LIMIT %0d, %0d flits discarded, injection to %0d resumed",
                        d, timeouts, retry_limit, discarded, e));
      pod.far_busy[d] = 0;
      pod.out_block[d] = 0;
      pod.in_block[d] = 0;
      apb.write(R_RESYNC, 32'(d));
      wait_failed(d, 0, 10000, seen);
      fabric.queue_packet(d, 4);
      drain("busy hold resync", 20000);
    end
    read_counters(values);
    show_counters(values);
    check_tx_counters(values, "stall");
    expect_counter(values, 9, 0, "stall");
  endtask

  // REGISTERS, ENABLE, CHIP ID, SESSIONS, FRAMING
  task automatic check_registers();
    logic [31:0] data;
    bit error, aborted;
    apb.expect_read(R_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb.expect_read(R_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset");
    apb.expect_read(R_TIMEOUT, 32'h400, 32'hFFFF_FFFF, "TIMEOUT reset");
    apb.expect_read(R_PRESCALE, 32'hF, 32'hFFFF_FFFF, "PRESCALE reset");
    apb.expect_read(R_RETRY_LIMIT, 32'h4, 32'hFFFF_FFFF, "RETRY_LIMIT reset");
    apb.expect_read(R_AM_INTERVAL, 32'h1000, 32'hFFFF_FFFF, "AM_INTERVAL reset");
    apb.expect_read(R_ACK_CFG, 32'h0010_0004, 32'hFFFF_FFFF, "ACK_CFG reset");
    apb.expect_read(R_FAILED_LO, 32'h0, 32'hFFFF_FFFF, "FAILED_LO reset");
    apb.expect_read(R_FAILED_HI, 32'h0, 32'hFFFF_FFFF, "FAILED_HI reset");
    apb.access(1'b0, 12'h050, 32'd0, data, error, aborted);
    if (!error || data != 0) begin
      fail("APB: unmapped address 0x050 read without pslverr or not 0");
    end
    apb.access(1'b0, 12'h006, 32'd0, data, error, aborted);
    if (!error) begin
      fail("APB: unaligned address 0x006 read without pslverr");
    end
    apb.access(1'b1, R_ID, 32'h1234_5678, data, error, aborted);
    if (!error) begin
      fail("APB: write to the read-only ID without pslverr");
    end
    apb.access(1'b0, R_PATH_CLEAR, 32'd0, data, error, aborted);
    if (error || data != 0) begin
      fail("APB: read of write-only PATH_CLEAR not 0 without error");
    end
    apb.write(R_AM_INTERVAL, 32'd5);
    apb.expect_read(R_AM_INTERVAL, 32'd16, 32'hFFFF, "AM_INTERVAL below 16");
    apb.write(R_RX_DUPLICATES, 32'hCAFE_0001);
    apb.expect_read(R_RX_DUPLICATES, 32'hCAFE_0001, 32'hFFFF_FFFF, "counter write");
    apb.write(R_RX_DUPLICATES, 32'd0);
    apb.expect_read(R_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after errors");
    if (apb.last_wait > 4) begin
      fail("APB: access longer than 6 cycles");
    end
  endtask

  task automatic test_session();
    logic [31:0] values [COUNTERS];
    int c, d, drops_before, dups_before, stale_before;
    timeout_ticks = 400;
    pod.far_timeout = 1500;
    bring_up("session");
    wait_apb(12);
    check_registers();

    // NOTHING BEFORE ENABLE
    program_port();
    traffic(6, 1, 1, 3);
    fabric.gen_quota = 12;
    wait_core(4000);
    read_counters(values);
    for (int i = 0; i < COUNTERS; i++) begin
      expect_counter(values, i, 0, "enable: received flits before enable are not counted");
    end
    if (out_delivered != 0 || in_delivered != 0) begin
      fail("enable: traffic moved before enable");
    end
    verdict("enable: 4000 cycles of traffic offered before enable: nothing taken, sent, delivered or counted");

    // CHIP ID BEFORE ENABLE
    chip_id = (chip_id + 17) % ID_SPACE;
    program_port();
    apb.expect_read(R_CHIP_ID, 32'(chip_id), 32'h3F, "CHIP_ID");
    enable_port();
    apb.write(R_CTRL, {25'd0, 3'(session + 1), 4'd1});
    begin
      logic [31:0] ctrl;
      apb.read(R_CTRL, ctrl);
      if (ctrl[6:0] != {3'(session), 4'd1}) begin
        fail($sformatf("enable: CTRL reads 0x%08h after a write of session %0d while enabled; session %0d expected to stay",
                       ctrl, (session + 1) % 8, session));
      end
    end
    wait_running("session");
    drain("enable", 30000);
    verdict($sformatf("chip ID: CHIP_ID %0d written before enable is the src of every flit sent", chip_id));

    // FRAMING AFTER A CORE RESET MID-PACKET
    d = pick_dest(1);
    for (int c2 = 0; c2 < chip_count; c2++) begin
      fabric.gen_dest[c2] = 0;
    end
    fabric.queue_packet(d, 6, 3);
    while (!fabric.held) begin
      @(posedge core_clk);
    end
    wait_core(rnd_range(1, 10));
    traffic(6, 0, 1, 20);
    wait_core(400);
    core_reset_pulse(CORE_RESET_NS + 5.0);
    restart_port("framing");
    fabric.release_cut();
    fabric.queue_packet(d, 1);
    fabric.queue_packet(d, 3);
    fabric.queue_packet(d, 12);
    fabric.queue_packet(d, 4);
    for (int i = 0; i < 4; i++) begin
      fabric.queue_packet(pick_dest(i), rnd_range(2, 9));
    end
    drain("R4 framing", 30000);
    read_counters(values);
    expect_counter(values, 7, 2, "framing: heads with lengths 1 and 12");
    verdict("framing: packet cut by a core reset after 3 of 6 flits: its tail discarded, bad lengths dropped, later packets whole");
    verdict($sformatf("R4: core reset in mid-traffic: session %0d, sequences from 0 with a sync offer, far chips re-based and resynced", session));

    // STALE AND REPEATED OFFERS, NEW SESSION, HEAD BEFORE OFFER
    // Resyncs after a far chip restarts may deliver out of order, which the protocol allows.
    strict_order = 0;
    traffic(6, 1, 1, -1);
    wait_core(3000);
    c = pick_dest(2);
    read_counters(values);
    drops_before = int'(values[13]);
    dups_before = int'(values[10]);
    stale_before = pod.far_stale_ctl;
    pod.send_offer(c, pod.fs_session[c] - 3'd1, 12'(rnd()));
    pod.send_offer(c, pod.fs_session[c] - 3'd4, 12'(rnd()));
    wait_core(500);
    begin
      int c2;
      c2 = pick_dest(3);
      if (in_count[c2] > 2) begin
        pod.send_offer(c2, pod.fs_session[c2], in_seq[c2][0]);
        pod.resend_old(c2, 2);
      end
    end
    wait_core(2000);
    pod.far_chip_reset(pick_dest(4));
    pod.drop_next_offer[pick_dest(5)] = 1;
    pod.far_chip_reset(pick_dest(5));
    wait_core(4000);
    pod.send_ghost_to(c, (chip_id + 1) % ID_SPACE);
    pod.send_bad_lengths(c);
    pod.send_control(c, 3'd5);
    drain("sessions", 40000);
    read_counters(values);
    if (int'(values[13]) < drops_before + 3) begin
      fail($sformatf("session: RX_SESSION_DROPS rose by %0d, at least 3 expected (two old offers, one head before its offer)",
                     int'(values[13]) - drops_before));
    end
    if (int'(values[10]) <= dups_before) begin
      fail("session: old packets resent after a repeated offer were not counted as duplicates");
    end
    verdict("session: offers of older sessions dropped, a repeated offer did not re-base, a restarted far chip re-based, a head before its offer drew SYNC_REQ");

    // OFFER RESENT AFTER THE FIRST PACKET WAS DELIVERED
    begin
      int c3, first, dups, timeouts_before;
      c3 = pick_dest(9);
      read_counters(values);
      dups = int'(values[10]);
      timeouts_before = pod.far_timeouts;
      pod.far_chip_reset(c3);
      pod.out_block[c3] = 1;
      first = in_count[c3];
      pod.fs_credit[c3] = 1;
      for (int i = 0; i < 3000 && !(in_count[c3] > first && (in_state[c3][first] & 1) != 0); i++) begin
        wait_core(1);
      end
      wait_core(pod.far_timeout + 600);
      pod.out_block[c3] = 0;
      drain("rebase_every_offer", 20000);
      read_counters(values);
      if (in_count[c3] <= first || (in_state[c3][first] & 1) == 0) begin
        fail($sformatf("rebase_every_offer: first packet from chip %0d not delivered", c3));
      end
      if (int'(values[10]) <= dups || pod.far_timeouts == timeouts_before) begin
        fail($sformatf("rebase_every_offer: no resend of packet 0 from chip %0d seen as a duplicate (%0d duplicates, %0d far timeouts)",
                       c3, int'(values[10]) - dups, pod.far_timeouts - timeouts_before));
      end
      verdict($sformatf("rebase_every_offer: SYNC_ACCEPT to chip %0d lost past its timeout, the resent offer kept the base, the resent packet 0 counted as a duplicate and delivered once",
                        c3));
    end

    // FAR CHIPS RESYNC IN THEIR OWN SESSION
    begin
      int skips [3];
      skips = '{1, 9, 300};
      traffic(6, 1, 1, -1);
      wait_core(1500);
      for (int i = 0; i < 3; i++) begin
        pod.far_resync(pick_dest(i), skips[i]);
        wait_core(700);
      end
      drain("far resync", 30000);
      for (int i = 0; i < 3; i++) begin
        if (!pod.fs_synced[pick_dest(i)]) begin
          fail($sformatf("far resync: chip %0d not synced again after an offer %0d ahead of the port's base", pick_dest(i), skips[i]));
        end
      end
      verdict("far resync: offers of the stored session 1, 9 and 300 ahead of the base re-based the port with packets right behind them, later packets delivered once");
    end
    read_counters(values);
    show_counters(values);
    check_tx_counters(values, "session");
  endtask

  // EACH RESET ALONE IN MID-TRAFFIC
  task automatic test_reset_each();
    logic [31:0] data, values [COUNTERS];
    bit error, aborted;
    timeout_ticks = 400;
    pod.far_timeout = 1500;
    bring_up("reset_each");
    start_port("reset_each");
    strict_order = 0;
    traffic(12, 1, 1, -1);
    fabric.gap_permille = 100;
    wait_core(3000);

    // CORE
    core_reset_pulse(CORE_RESET_NS + real'(rnd_range(0, 40)));
    @(posedge apb_clk);
    apb.access(1'b1, R_TIMEOUT, 32'd77, data, error, aborted);
    note($sformatf("core reset: APB write in the first cycle after release ended with pslverr %0d after %0d wait cycles", error, apb.last_wait));
    if (aborted || apb.last_wait > 4) begin
      fail("core reset: APB access after release hung or took more than 6 cycles");
    end
    restart_port("core reset");
    apb.expect_read(R_TIMEOUT, 32'(timeout_ticks), 32'hFFFF, "core reset");
    wait_core(4000);
    verdict("core reset alone: fab_in held valid through the reset, traffic resumed with a new session");

    // DELIVERED BUT NOT ACKED BEFORE A CORE RESET
    // The ack age is set far beyond the test, so three packets from c are delivered and none is acked.
    // The reset clears the receive state, c resends them after the sync, and they come again.
    begin
      int c, first, acks_before, repeats_before, normal_age, waited;
      bit done;
      drain("unacked warm-up", 40000);
      c = pick_dest(20);
      normal_age = ack_age;
      apb.write(R_ACK_CFG, {16'd8000, 12'd0, 4'(ack_count)});
      first = in_count[c];
      acks_before = pod.acks_to[c];
      repeats_before = fabric.repeats;
      pod.fs_credit[c] = 3;
      done = 0;
      for (waited = 0; waited < 1000 && !done; waited++) begin
        wait_core(1);
        done = in_count[c] == first + 3;
        for (int k = first; k < in_count[c]; k++) begin
          done &= (in_state[c][k] & 1) != 0;
        end
      end
      if (!done || pod.acks_to[c] != acks_before) begin
        fail($sformatf("unacked: %0d packets from chip %0d delivered and %0d acks sent before the reset, 3 and 0 expected",
                       in_count[c] - first, c, pod.acks_to[c] - acks_before));
      end
      core_reset_pulse(CORE_RESET_NS);
      wait_apb(2);
      ack_age = normal_age;
      restart_port("unacked");
      drain("unacked", 40000);
      for (int k = first; k < first + 3; k++) begin
        if ((in_state[c][k] & 8) == 0) begin
          fail($sformatf("unacked: packet %0d from chip %0d (seq %0d) not delivered again after the core reset", k, c, in_seq[c][k]));
        end
      end
      if (fabric.repeats - repeats_before != 3) begin
        fail($sformatf("unacked: %0d packets delivered again after the core reset, the 3 unacked ones expected",
                       fabric.repeats - repeats_before));
      end
      verdict($sformatf("unacked: 3 packets from chip %0d delivered without an ack, core reset, delivered again after the sync and nothing else",
                        c));
      traffic(12, 1, 1, -1);
      wait_core(3000);
    end

    // EACH LANE
    for (int lane = 0; lane < 4; lane++) begin
      rx_rst_n[lane] = 1'b0;
      #(RX_RESET_NS + real'(rnd_range(0, 20)));
      rx_rst_n[lane] = 1'b1;
      wait_running($sformatf("lane %0d reset", lane));
      wait_core(3000);
      verdict($sformatf("lane %0d reset alone: lock regained, traffic resumed", lane));
    end

    // MISSING MARKERS ON ONE LANE
    begin
      int lane;
      logic [31:0] status;
      bit lost;
      lane = rnd_range(0, 3);
      pod.lane_no_marker[lane] = 1;
      lost = 0;
      for (int i = 0; i < 40 && !lost; i++) begin
        #(real'(am_interval) * rx_period);
        apb.read(R_STATUS, status);
        lost = !status[lane];
      end
      pod.lane_no_marker[lane] = 0;
      if (!lost) begin
        fail($sformatf("lane lock: lane %0d still locked without markers", lane));
      end
      wait_running("lane words lost");
      wait_core(3000);
      verdict($sformatf("lane lock: lane %0d lost lock when its markers went missing, relocked, traffic resumed", lane));
    end

    // APB
    fork
      begin
        logic [31:0] status;
        apb.access(1'b0, R_STATUS, 32'd0, status, error, aborted);
      end
      begin
        wait_apb(rnd_range(0, 3));
        #(real'(rnd_range(1, 9)));
        apb_rst_n = 1'b0;
        #(APB_RESET_NS);
        apb_rst_n = 1'b1;
      end
    join
    @(posedge apb_clk);
    apb.access(1'b0, R_ID, 32'd0, data, error, aborted);
    if (error || aborted || data != ID_VALUE) begin
      fail($sformatf("APB reset: first access after release gave 0x%08h, pslverr %0d", data, error));
    end
    apb.expect_read(R_TIMEOUT, 32'(timeout_ticks), 32'hFFFF, "APB reset keeps core registers");
    wait_core(3000);
    verdict("APB reset alone: first access after release completed normally, core registers and traffic unaffected");
    drain("reset_each", 40000);
    read_counters(values);
    show_counters(values);
  endtask

  // MINIMUM-LENGTH RESETS
  task automatic test_reset_min();
    logic [31:0] data, values [COUNTERS];
    bit error, aborted;
    int pslverrs;
    timeout_ticks = 400;
    pod.far_timeout = 1500;
    bring_up("reset_min");
    start_port("reset_min");
    strict_order = 0;

    // FROM RANDOM STATES, ALONE AND TOGETHER
    for (int round = 0; round < 6; round++) begin
      int which;
      traffic(8, 1, 1, -1);
      wait_core(rnd_range(200, 1500));
      which = round % 6;
      fork
        if (which == 0 || which == 5) begin
          core_reset_pulse(CORE_RESET_NS);
        end
        if (which >= 1 && which <= 4) begin
          rx_rst_n[which - 1] = 1'b0;
          #(RX_RESET_NS);
          rx_rst_n[which - 1] = 1'b1;
        end
        if (which == 5) begin
          rx_rst_n = 4'h0;
          #(RX_RESET_NS);
          rx_rst_n = 4'hF;
        end
        if (which == 5) begin
          apb_rst_n = 1'b0;
          #(APB_RESET_NS);
          apb_rst_n = 1'b1;
        end
      join
      if (which == 0 || which == 5) begin
        wait_apb(2);
        restart_port("minimum reset");
      end else begin
        wait_running("minimum lane reset");
      end
      wait_core(1000);
    end
    verdict("minimum resets: core 30 ns, each lane 3.01 ns, and all together from random traffic states, all recovered");

    // CORE RESET IN EACH CYCLE OF A PACKET ON EACH PORT
    for (int port = 0; port < 3; port++) begin
      for (int offset = 0; offset < 10; offset++) begin
        traffic(8, 1, 1, -1);
        fabric.gap_permille = 0;
        case (port)
          0: do @(posedge core_clk); while (!(fab_in_valid === 1'b1 && fab_in_ready === 1'b1 && fab_in_data[223:222] == KIND_HEAD));
          1: do @(posedge core_clk); while (!(fab_out_valid === 1'b1 && fab_out_ready === 1'b1 && fab_out_data[223:222] == KIND_HEAD));
          default: do @(posedge core_clk); while (!(phy_tx_valid === 1'b1 && phy_tx_ready === 1'b1 && phy_tx_data[223:222] == KIND_HEAD));
        endcase
        wait_core(offset);
        core_reset_pulse(CORE_RESET_NS);
        wait_apb(2);
        restart_port("reset in a transfer");
        wait_core(300);
      end
    end
    verdict("R11: core reset asserted in each of 10 cycles after a head transfer on fab_in, fab_out and phy_tx: no transfer while in reset");

    // CORE AND APB RESETS IN EACH CYCLE OF AN APB ACCESS
    pslverrs = 0;
    for (int offset = 0; offset < 70; offset++) begin
      fork
        apb.access(1'b1, R_TIMEOUT, 32'(100 + offset), data, error, aborted);
        begin
          @(posedge apb_clk);
          #(offset * core_period);
          core_reset_pulse(CORE_RESET_NS);
        end
      join
      if (aborted) begin
        fail($sformatf("R11: APB write hung when the core reset came %0d core cycles into it", offset));
      end
      pslverrs += error;
      wait_apb(5);
      apb.access(1'b0, R_TIMEOUT, 32'd0, data, error, aborted);
      if (error || aborted) begin
        wait_apb(3);
        apb.access(1'b0, R_TIMEOUT, 32'd0, data, error, aborted);
      end
      if (error || aborted || data != 32'h400) begin
        fail($sformatf("R11: after a core reset %0d cycles into a write, TIMEOUT reads 0x%08h (pslverr %0d), reset value expected",
                       offset, data, error));
      end
    end
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] previous;
      write_retry(R_TIMEOUT, 32'd200);
      fork
        apb.access(1'b1, R_TIMEOUT, 32'd300, data, error, aborted);
        begin
          wait_apb(offset);
          #(real'(rnd_range(1, 9)));
          apb_rst_n = 1'b0;
          #(APB_RESET_NS);
          apb_rst_n = 1'b1;
        end
      join
      @(posedge apb_clk);
      apb.access(1'b0, R_TIMEOUT, 32'd0, data, error, aborted);
      if (error || aborted || (data != 32'd200 && data != 32'd300)) begin
        fail($sformatf("R11: APB reset %0d cycles into a write left TIMEOUT 0x%08h (pslverr %0d)", offset, data, error));
      end
    end
    verdict($sformatf("R11: core reset in each of 70 core cycles of an APB write (%0d answered pslverr) and APB reset in each of 8 apb cycles: no hang, no partial write",
                   pslverrs));

    // LANE RESET IN EACH CYCLE AROUND A MARKER
    restart_port("lane sweep");
    traffic(8, 1, 1, -1);
    for (int offset = 0; offset < 8; offset++) begin
      int lane;
      lane = offset % 4;
      do @(posedge rx_clk[lane]); while (!(lane_valid[lane] === 1'b1 && lane_data[lane] == AM_WORD));
      repeat (offset) @(posedge rx_clk[lane]);
      #0.2;
      rx_rst_n[lane] = 1'b0;
      #(RX_RESET_NS);
      rx_rst_n[lane] = 1'b1;
      wait_running("lane sweep");
    end
    verdict("lane resets at their minimum length 0 to 7 words after a marker: every lane relocked");
    drain("reset_min", 40000);
    read_counters(values);
    show_counters(values);
  endtask

  // RANDOM FAULTS IN BOTH DIRECTIONS
  task automatic test_faults();
    logic [31:0] values [COUNTERS];
    logic [63:0] failed;
    timeout_ticks = 350;
    retry_limit = 6;
    pod.far_timeout = 1200;
    if (seed % 2 == 0) begin
      rx_period = 1.0003;
      max_skew_ns = 8.0;
    end else begin
      rx_period = 0.9997;
      max_skew_ns = 2.0;
    end
    bring_up("faults");
    start_port("faults");
    strict_order = 0;
    pod.out_loss = 8;
    pod.out_dup = 8;
    pod.out_reorder = 8;
    pod.out_corrupt = 5;
    pod.in_loss = 8;
    pod.in_dup = 8;
    pod.in_reorder = 8;
    pod.in_corrupt = 5;
    pod.idle_gap_permille = 50;
    pod.ready_mode = 2;
    pod.ready_permille = 850;
    fabric.gap_permille = 50;
    fabric.ready_mode = 3;
    fabric.ready_permille = 900;
    traffic(16, 1, 1, -1);
    for (int i = 0; i < 8; i++) begin
      wait_core(1500);
      if (i == 3) begin
        pod.out_fail[seed % 2] = 1;
      end
      if (i == 5) begin
        pod.out_fail[seed % 2] = 0;
        pod.in_fail[1 - seed % 2] = 1;
      end
    end
    pod.in_fail[1 - seed % 2] = 0;
    pod.out_loss = 0;
    pod.out_dup = 0;
    pod.out_reorder = 0;
    pod.out_corrupt = 0;
    pod.in_loss = 0;
    pod.in_dup = 0;
    pod.in_reorder = 0;
    pod.in_corrupt = 0;
    drain("faults", 60000);
    read_failed(failed);
    if (failed != 0) begin
      fail($sformatf("faults: destinations failed with one path working (FAILED 0x%016h)", failed));
    end
    read_counters(values);
    show_counters(values);
    check_tx_counters(values, "faults");
    expect_counter(values, 9, pod.lane_crc_injected, "faults: every corrupted flit counted");
    expect_counter_min(values, 10, 1, "faults");
    verdict($sformatf("faults: loss, corruption, duplication and reordering both ways, skew up to %0.1f ns at %0.4f ns: every packet delivered once",
                   max_skew_ns, rx_period));
  endtask

  // LATE SYNC_ACCEPTS
  // The far chip's SYNC_ACCEPTs are held and let go after the port's head has moved past the offered start.
  task automatic wait_offer(int d, int offers, int limit_cycles);
    longint limit;
    limit = pod.now + limit_cycles;
    while (pod.offers_to[d] == offers && pod.now < limit) begin
      wait_core(1);
    end
  endtask

  task automatic late_accept(int d);
    logic [31:0] earlier [COUNTERS];
    logic [31:0] values [COUNTERS];
    logic [63:0] failed;
    logic [11:0] start;
    int saved_timeout, saved_retry_limit, len, offers, k, timeouts, latency;
    longint limit, released;
    bit seen;

    saved_timeout = timeout_ticks;
    saved_retry_limit = retry_limit;
    timeout_ticks = 400;
    retry_limit = 1;
    apb.write(R_TIMEOUT, 32'(timeout_ticks));
    apb.write(R_RETRY_LIMIT, 32'(retry_limit));

    // FAILURE WITH THE ACCEPTS HELD
    // The far chip re-bases on the first offer and loses the packet and every resent copy of it.
    read_counters(earlier);
    pod.hold_accepts[d] = 1;
    pod.drop_next_out[d] = 1000;
    pod.tm_active = 1;
    pod.tm_dst = d;
    pod.tm_head_cycle = -1;
    pod.tm_seq_known = 0;
    len = rnd_range(2, 9);
    fabric.queue_packet(d, len);

    limit = pod.now + 2000;
    while (pod.tm_head_cycle < 0 && pod.now < limit) begin
      wait_core(1);
    end
    pod.tm_active = 0;
    start = pod.tm_seq;
    if (pod.tm_head_cycle < 0) begin
      fail($sformatf("late_accept: no packet to %0d on the PHY port", d));
    end

    while (pod.now <= pod.tm_head_cycle + 3 * timeout_ticks * (prescale + 1) + 100) begin
      wait_core(1);
    end
    if (!pod.fr_valid[d] || pod.fr_base[d] != start) begin
      fail($sformatf("late_accept: far chip %0d did not re-base to %0d on the first offer", d, start));
    end
    read_failed(failed);
    read_counters(values);
    if (!failed[d]) begin
      fail($sformatf("late_accept: destination %0d not failed after three timeouts with retry limit 1", d));
    end
    expect_counter(values, 5, int'(earlier[5]) + 1, "late_accept failure");
    expect_counter(values, 6, int'(earlier[6]) + len, "late_accept failure");
    if (pod.ctl_held[d].size() == 0) begin
      fail($sformatf("late_accept: far chip %0d sent no SYNC_ACCEPT to hold", d));
    end
    mark_out_lost(d);
    pod.drop_next_out[d] = 0;

    // ACCEPT OF THE DISCARDED OFFER
    // It must not clear FAILED, and exactly one offer from the new head follows. The accept of that offer
    // is held while FAILED is read, which takes far less than TIMEOUT, so no timeout fails the destination again.
    offers = pod.offers_to[d];
    pod.release_held(d);
    wait_offer(d, offers, 600);
    read_failed(failed);
    if (pod.offers_to[d] == offers || pod.offer_start_to[d] != start + 12'd1) begin
      fail($sformatf("late_accept: no SYNC_OFFER with start %0d after the accept of discarded start %0d (%0d offers, last start %0d)",
                     start + 12'd1, start, pod.offers_to[d] - offers, pod.offer_start_to[d]));
    end
    if (!failed[d]) begin
      fail($sformatf("late_accept: the accept of discarded start %0d cleared FAILED of %0d", start, d));
    end

    pod.hold_accepts[d] = 0;
    pod.release_held(d);
    wait_failed(d, 0, 3000, seen);
    if (!seen) begin
      fail($sformatf("late_accept: destination %0d still failed after the accept of start %0d", d, start + 12'd1));
    end
    if (pod.offers_to[d] != offers + 1) begin
      fail($sformatf("late_accept: %0d offers to %0d after the late accept, one expected", pod.offers_to[d] - offers, d));
    end

    // NEXT PACKET
    k = out_count[d];
    fabric.queue_packet(d, rnd_range(2, 9));
    drain("late_accept", 20000);
    check_agreement(d, "late_accept", timeouts);
    if (k >= out_count[d] || (out_state[d][k] & 1) == 0) begin
      fail($sformatf("late_accept: the packet after the recovery of %0d was not delivered", d));
    end
    if (pod.fr_base[d] != start + 12'd2) begin
      fail($sformatf("late_accept: far chip %0d expects seq %0d, %0d expected", d, pod.fr_base[d], start + 12'd2));
    end
    read_counters(values);
    expect_counter(values, 5, int'(earlier[5]) + 1, "late_accept");
    verdict($sformatf("late_accept: destination %0d failed with the accepts of start %0d held, the late accept left it failed and drew one offer of start %0d, then seq %0d delivered once",
                      d, start, start + 12'd1, start + 12'd1));

    // ACCEPT OF THE LATEST OFFER AFTER AN ACK
    // After RESYNC the accepts are held while one packet is delivered and acked, so the head moves past the offered start.
    // The accept then matches offer_seq but not the head, and a new offer must follow at once, well before the deadline.
    read_counters(earlier);
    pod.hold_accepts[d] = 1;
    offers = pod.offers_to[d];
    apb.write(R_RESYNC, 32'(d));
    wait_offer(d, offers, 600);
    start = pod.offer_start_to[d];
    if (pod.offers_to[d] == offers) begin
      fail($sformatf("late_accept: no offer to %0d after RESYNC", d));
    end

    k = out_count[d];
    fabric.queue_packet(d, rnd_range(2, 9));
    limit = pod.now + 3000;
    while (!(pod.fr_base[d] == start + 12'd1 && pod.fr_unacked[d] == 0) && pod.now < limit) begin
      wait_core(1);
    end
    if (pod.fr_base[d] != start + 12'd1) begin
      fail($sformatf("late_accept: seq %0d not taken by far chip %0d after RESYNC", start, d));
    end

    // let the ack reach the port
    wait_core(pod.in_latency + 120);
    offers = pod.offers_to[d];
    released = pod.now;
    pod.hold_accepts[d] = 0;
    pod.release_held(d);
    wait_offer(d, offers, 200);
    latency = int'(pod.now - released);
    if (pod.offers_to[d] == offers || pod.offer_start_to[d] != start + 12'd1) begin
      fail($sformatf("late_accept: the accept of start %0d let go after the head moved to %0d drew no offer of start %0d within 200 cycles",
                     start, start + 12'd1, start + 12'd1));
    end

    drain("late_accept after RESYNC", 20000);
    check_agreement(d, "late_accept after RESYNC", timeouts);
    if (k >= out_count[d] || (out_state[d][k] & 1) == 0) begin
      fail($sformatf("late_accept: the packet after RESYNC to %0d was not delivered", d));
    end
    read_counters(values);
    expect_counter(values, 3, int'(earlier[3]), "late_accept after RESYNC");
    expect_counter(values, 5, int'(earlier[5]), "late_accept after RESYNC");
    verdict($sformatf("late_accept: accept of start %0d let go after the ack moved the head to %0d, new offer %0d cycles later, no timeout",
                      start, start + 12'd1, latency));

    // SETTINGS BACK
    timeout_ticks = saved_timeout;
    retry_limit = saved_retry_limit;
    apb.write(R_TIMEOUT, 32'(timeout_ticks));
    apb.write(R_RETRY_LIMIT, 32'(retry_limit));
  endtask

  // ACK COUNTS, PICKS AND LOST OFFERS
  task automatic test_corners();
    logic [31:0] values [COUNTERS];
    logic [31:0] timeouts_before, timeouts_after;
    logic [63:0] failed;
    int source;
    chip_id = 40;
    am_interval = 256;
    ack_count = 2;
    ack_age = 8000;
    timeout_ticks = 600;
    pod.far_timeout = 20000;
    bring_up("corners");
    start_port("corners");
    traffic(0, 0, 0, 0);

    // ACK AFTER COUNT PACKETS
    // Every far chip sends one packet per round. The age is far off and no packet is lost or
    // duplicated, so only the count can send an ACK. The first round is spread out so that the
    // SYNC_ACCEPT replies do not pile up.
    for (int count = 2; count <= 3; count++) begin
      int acks_before [CHIPS];
      apb.write(R_ACK_CFG, {16'(ack_age), 12'd0, 4'(count)});
      for (int round = 1; round <= count; round++) begin
        for (int c = 0; c < CHIPS; c++) begin
          acks_before[c] = pod.acks_to[c];
          pod.fs_credit[c] = 1;
          if (count == 2 && round == 1) begin
            wait_core(30);
          end
        end
        wait_core(900);
        for (int c = 0; c < CHIPS; c++) begin
          if (round < count && pod.acks_to[c] != acks_before[c]) begin
            fail($sformatf("ack count %0d: ACK to chip %0d after %0d packets", count, c, round));
          end
          if (round == count && (pod.acks_to[c] != acks_before[c] + 1 || pod.ack_seq_to[c] != pod.fs_next_seq[c])) begin
            fail($sformatf("ack count %0d: %0d ACKs to chip %0d after %0d packets, last seq %0d, one with seq %0d expected",
                           count, pod.acks_to[c] - acks_before[c], c, round, pod.ack_seq_to[c], pod.fs_next_seq[c]));
          end
        end
      end
    end
    verdict("ack count: with ACK_CFG.count 2 and 3 every source was acked after exactly that many packets, with the next sequence");

    // TIMEOUT OF DESTINATION 30 ALONE
    apb.read(R_TX_TIMEOUTS, timeouts_before);
    pod.drop_next_out[30] = 1;
    fabric.queue_packet(30, 4);
    drain("destination 30", 20000);
    apb.read(R_TX_TIMEOUTS, timeouts_after);
    if (timeouts_after - timeouts_before != 1) begin
      fail($sformatf("destination 30: TX_TIMEOUTS rose by %0d for one lost packet", timeouts_after - timeouts_before));
    end
    verdict("destination 30: the only expired destination was picked and its lost packet resent once");

    // FIRST OFFER LOST
    // The far chip answers the data with SYNC_REQ, which an unsynced sender ignores, so only the offer of the timeout can sync it.
    pod.drop_dut_offer[12] = 1;
    fabric.queue_packet(12, 3);
    drain("lost offer", 20000);
    read_failed(failed);
    if (failed != 0) begin
      fail($sformatf("lost offer: FAILED 0x%016h", failed));
    end
    verdict("lost offer: the timeout sent the offer again ahead of the resend and the packet was delivered");

    // LONG RUN AHEAD OF THE BASE
    // The first packet of a far chip is lost and 100 follow, so the resent one moves the base over
    // 101 set bits at once, a run that ends inside the seventh group of 16.
    source = 19;
    strict_order = 0;
    pod.far_window = 1024;
    pod.far_fixed_len = 2;
    pod.far_timeout = 1500;
    pod.drop_next_in[source] = 1;
    pod.fs_credit[source] = 101;
    wait_core(3000);
    pod.fs_credit[source] = 2;
    drain("long run", 20000);
    pod.far_window = 64;
    pod.far_fixed_len = 0;
    verdict("long run: the base moved over 101 packets at the resend and the next packets were taken as new");

    // DUPLICATES AGAINST A DELIVERY BACKLOG
    // Every dropped duplicate rewinds the receive buffer while delivery works through a backlog.
    pod.in_dup = 300;
    pod.far_fixed_len = 3;
    fabric.ready_mode = 3;
    fabric.ready_permille = 700;
    for (int c = 0; c < CHIPS; c++) begin
      pod.fs_credit[c] = -1;
    end
    wait_core(4000);
    pod.in_dup = 0;
    pod.far_fixed_len = 0;
    fabric.ready_mode = 0;
    drain("duplicates", 20000);
    verdict("duplicates: every packet delivered once while dropped duplicates rewound the receive buffer");

    // SYNC REPLIES DURING A PHY STALL
    // Sixteen far chips resync while the PHY takes nothing, so more replies wait than the port can hold.
    pod.ready_mode = 3;
    wait_core(20);
    for (int c = 0; c < 16; c++) begin
      pod.far_resync(c, 5);
      pod.fs_credit[c] = 1;
    end
    wait_core(400);
    pod.ready_mode = 0;
    drain("replies", 20000);
    verdict("sync replies: no offer was answered twice after a PHY stall");

    // CORE RESET WITH ACKS PENDING
    ack_count = 8;
    apb.write(R_ACK_CFG, {16'(ack_age), 12'd0, 4'(ack_count)});
    source = 7;
    pod.fs_credit[source] = 2;
    wait_core(800);
    core_reset_pulse(CORE_RESET_NS);
    restart_port("core reset with acks pending");
    wait_core(1500);
    verdict("core reset with acks pending: no ACK to a chip before its offer after the reset");

    late_accept(20);

    // LANE 0 RESET RELEASE
    // The reset rises so that the second rx_clk0 edge after it samples a marker. The lane is still in
    // reset at that edge, so lock needs the next two markers and cannot show before the second of them.
    begin
      logic [31:0] status;
      @(posedge rx_clk[0]);
      #0.01;
      while (!(lane_valid[0] === 1'b1 && lane_data[0] == AM_WORD)) begin
        @(posedge rx_clk[0]);
        #0.01;
      end
      repeat (am_interval - 11) @(posedge rx_clk[0]);
      #0.2;
      rx_rst_n[0] = 1'b0;
      repeat (10) @(posedge rx_clk[0]);
      #(rx_period / 4.0);
      rx_rst_n[0] = 1'b1;
      @(posedge rx_clk[0]);
      #0.01;
      if (!(lane_valid[0] === 1'b1 && lane_data[0] == AM_WORD)) begin
        fail("lane 0 reset: the bench lost track of the marker position");
      end
      #(1.5 * real'(am_interval) * rx_period);
      apb.read(R_STATUS, status);
      if (status[0]) begin
        fail("lane 0 reset: lane 0 locked one marker interval after release, so it used the marker taken at the second edge");
      end
      wait_running("lane 0 reset");
    end
    verdict("lane 0 reset: the marker sampled at the release edge was dropped and lock came two intervals later");

    drain("corners", 30000);
    read_counters(values);
    show_counters(values);
    check_tx_counters(values, "corners");
  endtask

  // EDGE CASES
  // Directed cases at the edges that the other runs reach only by chance.

  // RECEIVE BUFFER WRITE QUEUE
  // A head cut short by the next head sends that head to the same slot, so a train of them keeps
  // one bank busy with writes while delivery reads a backlog at a flit a cycle. Two queued writes
  // then wait for the bank under the read, and the flit behind them must still land.
  task automatic edge_rx_queue(int trains);
    int c, k, cuts;
    traffic(12, 0, 1, 4);
    drain("write queue set-up", 20000);
    fabric.ready_mode = 2;
    for (int i = 0; i < 12; i++) begin
      pod.fs_credit[pick_dest(i)] = 5;
    end
    wait_core(500);
    for (int i = 0; i < 12; i++) begin
      pod.fs_credit[pick_dest(i)] = 0;
    end
    wait_core(200);
    for (int t = 0; t < trains; t++) begin
      c = pick_dest(t % 12);
      cuts = 1 + t % 6;
      for (int i = 0; i < cuts; i++) begin
        pod.inject_flits.push_back(head_flit(chip_id, c, pod.fs_next_seq[c], 4, pod.fs_path[c], pod.fs_session[c],
                                             head_payload(1, c, 16'hFFFF, 4)));
      end
      // The packet behind the cut heads is taken off the far chip's send list and queued here, so
      // that nothing comes between them.
      pod.fs_credit[c] = 1;
      pod.create_packet(c);
      k = in_count[c] - 1;
      void'(pod.fs_send[c].pop_back());
      if (!pod.fs_armed[c]) begin
        pod.fs_armed[c] = 1;
        pod.fs_deadline[c] = pod.now + pod.far_timeout;
      end
      for (int i = 0; i < int'(in_len[c][k]); i++) begin
        pod.inject_flits.push_back(pod.packet_flit(c, k, i, pod.fs_path[c]));
      end
    end
    fabric.ready_mode = 0;
    drain("write queue", 30000);
    verdict($sformatf("write queue: %0d trains of cut heads against a draining backlog, every packet delivered whole", trains));
  endtask

  // LANE RESET RELEASE
  // A minimum-length lane reset rises so that the marker reaches the lane's input register at the
  // third rx_clk edge after the release. The lane takes words only from the fourth edge, so that
  // marker must not count and lock needs the next two markers.
  task automatic edge_lane_release(int lane, real phase);
    logic [31:0] status;
    @(posedge rx_clk[lane]);
    #0.01;
    while (!(lane_valid[lane] === 1'b1 && lane_data[lane] == AM_WORD)) begin
      @(posedge rx_clk[lane]);
      #0.01;
    end
    repeat (am_interval - 5) @(posedge rx_clk[lane]);
    #((3.0 + phase) * rx_period - RX_RESET_NS);
    rx_rst_n[lane] = 1'b0;
    #(RX_RESET_NS);
    rx_rst_n[lane] = 1'b1;
    repeat (2) @(posedge rx_clk[lane]);
    #0.01;
    if (!(lane_valid[lane] === 1'b1 && lane_data[lane] == AM_WORD)) begin
      fail($sformatf("lane %0d release: the bench lost track of the marker position", lane));
    end
    #(1.5 * real'(am_interval) * rx_period);
    apb.read(R_STATUS, status);
    if (status[lane]) begin
      fail($sformatf("lane %0d release at %0.1f of a period: locked one marker interval after the marker of the third edge",
                     lane, phase));
    end
    wait_running($sformatf("lane %0d release", lane));
  endtask

  // TIMEOUT OF EVERY DESTINATION
  // One packet to each destination is lost, so each destination must time out once and resend once.
  task automatic edge_every_timeout();
    logic [31:0] counts_before [COUNTERS];
    logic [31:0] counts_after [COUNTERS];
    int resent;
    traffic(0, 0, 0, 0);
    read_counters(counts_before);
    resent = pod.phy_resent_heads;
    for (int d = 0; d < CHIPS; d++) begin
      pod.drop_next_out[d] = 1;
      fabric.queue_packet(d, 2);
    end
    drain("every timeout", 20000);
    read_counters(counts_after);
    if (counts_after[3] - counts_before[3] != CHIPS || pod.phy_resent_heads - resent != CHIPS) begin
      fail($sformatf("every timeout: %0d lost packets gave %0d timeouts and %0d resent heads, %0d of each expected",
                     CHIPS, counts_after[3] - counts_before[3], pod.phy_resent_heads - resent, CHIPS));
    end
    verdict($sformatf("every timeout: one lost packet to each of the %0d destinations, one timeout and one resend each", CHIPS));
  endtask

  // ACK AGE AFTER A CLEAR
  // With ACK_CFG.count 2 a source sends one packet, then two back to back after a pause. The second
  // sends the ACK, and the third can commit in the cycle that the ACK clears the source. Its commit
  // must then restart the age, so no further ACK may come within the age of the third packet. Four
  // sources, one in each group of eight that the ACK pick looks at together, repeat this with
  // pauses and lengths that vary, because the meeting depends on the cycle.
  task automatic edge_age_after_clear(int trials, int age, int pause);
    int acks_before [4];
    longint third [4];
    apb.write(R_ACK_CFG, {16'(age), 12'd0, 4'd2});
    for (int trial = 0; trial < trials; trial++) begin
      pod.far_fixed_len = 2 + trial % 2;
      for (int i = 0; i < 4; i++) begin
        acks_before[i] = pod.acks_to[pick_dest(i)];
        pod.fs_credit[pick_dest(i)] = 1;
      end
      wait_core(pause + 7 * trial);
      for (int i = 0; i < 4; i++) begin
        int c, count;
        c = pick_dest(i);
        count = in_count[c];
        pod.fs_credit[c] = 2;
        while (in_count[c] < count + 2) begin
          @(posedge core_clk);
        end
        third[i] = cycles;
        wait_core(2 * pod.far_fixed_len + 2);
      end
      for (int i = 0; i < 4; i++) begin
        while (cycles < third[i] + age - 2) begin
          @(posedge core_clk);
        end
        if (pod.acks_to[pick_dest(i)] - acks_before[i] > 1) begin
          fail($sformatf("ack age: %0d ACKs to chip %0d within %0d cycles of its last packet, ACK_CFG.age %0d",
                         pod.acks_to[pick_dest(i)] - acks_before[i], pick_dest(i), cycles - third[i], age));
        end
      end
      wait_core(age);
      for (int i = 0; i < 4; i++) begin
        if (pod.ack_seq_to[pick_dest(i)] != pod.fs_next_seq[pick_dest(i)]) begin
          fail($sformatf("ack age: last ACK to chip %0d has seq %0d, %0d expected", pick_dest(i),
                         pod.ack_seq_to[pick_dest(i)], pod.fs_next_seq[pick_dest(i)]));
        end
      end
    end
    pod.far_fixed_len = 0;
    apb.write(R_ACK_CFG, {16'(ack_age), 12'd0, 4'(ack_count)});
    verdict($sformatf("ack age: %0d rounds of one packet, a pause and two more from 4 sources, no ACK within %0d ticks of the last commit but the one of the count",
                      trials, age));
  endtask

  // ACK BURST
  // Far chips let their held ACKs go at once, so several wait in the release queue behind each other.
  task automatic edge_ack_burst(int chips);
    logic [31:0] counts_before [COUNTERS];
    logic [31:0] counts_after [COUNTERS];
    read_counters(counts_before);
    for (int i = 0; i < chips; i++) begin
      pod.hold_acks[pick_dest(i)] = 1;
      for (int k = 0; k <= i; k++) begin
        fabric.queue_packet(pick_dest(i), 2);
      end
    end
    wait_core(300);
    for (int i = 0; i < chips; i++) begin
      pod.release_acks(pick_dest(i));
    end
    drain("ack burst", 20000);
    read_counters(counts_after);
    if (counts_after[3] != counts_before[3] || counts_after[2] != counts_before[2]) begin
      fail($sformatf("ack burst: %0d timeouts and %0d resent flits after %0d ACKs let go together on a lossless link",
                     counts_after[3] - counts_before[3], counts_after[2] - counts_before[2], chips));
    end
    verdict($sformatf("ack burst: %0d held ACKs of different sequences let go together, every one applied, no timeout", chips));
  endtask

  // CORE RESET AMONG CUT HEADS AND COMMITS
  // A minimum core reset falls while chip 2 sends heads that cut each other short and then short
  // packets, each acked at once, so that aborts, commits and ACK clears meet the first edges of the
  // reset. After each restart the first ACK to chip 2 must wait the full age of a commit made after
  // the restart.
  task automatic edge_core_reset_frame(int offsets [], int age);
    int c, acks_before;
    longint offered;
    c = 2;
    for (int i = 0; i < $size(offsets); i++) begin
      apb.write(R_ACK_CFG, {16'(age), 12'd0, 4'd1});
      pod.far_fixed_len = 2;
      for (int k = 0; k < 10; k++) begin
        pod.inject_flits.push_back(head_flit(chip_id, c, pod.fs_next_seq[c], 4, pod.fs_path[c], pod.fs_session[c],
                                             head_payload(1, c, 16'hFFFF, 4)));
      end
      pod.fs_credit[c] = 6;
      wait_core(offsets[i]);
      core_reset_pulse(CORE_RESET_NS);
      pod.fs_credit[c] = 0;
      wait_apb(2);
      session = (session + 1) % 8;
      program_port();
      apb.write(R_ACK_CFG, {16'(age), 12'd0, 4'd15});
      acks_before = pod.acks_to[c];
      enable_port();
      pod.fs_credit[c] = 1;
      while (!pod.far_offered[c]) begin
        @(posedge core_clk);
      end
      offered = cycles;
      while (pod.acks_to[c] == acks_before && cycles - offered < 4 * age + 2000) begin
        @(posedge core_clk);
      end
      if (cycles - offered < age) begin
        fail($sformatf("core reset among cut heads: ACK to chip %0d %0d cycles after its offer, ACK_CFG.age %0d",
                       c, cycles - offered, age));
      end
    end
    pod.far_fixed_len = 0;
    apb.write(R_ACK_CFG, {16'(ack_age), 12'd0, 4'(ack_count)});
    verdict($sformatf("core reset among cut heads: minimum core resets at %0d points, no transfer in reset, first ACK to chip %0d a full age after its offer",
                      $size(offsets), c));
  endtask

  task automatic test_edges();
    logic [31:0] values [COUNTERS];
    chip_id = 45;
    timeout_ticks = 400;
    am_interval = 64;
    ack_count = 4;
    ack_age = 64;
    pod.far_timeout = 1500;
    bring_up("edges");
    start_port("edges");
    strict_order = 0;
    edge_rx_queue(60);
    for (int i = 0; i < 4; i++) begin
      edge_lane_release(i, 0.1 + 0.8 * real'(i) / 3.0);
    end
    verdict("lane release: minimum lane resets released 0.1 to 0.9 of a period before the first edge, marker of the third edge never counted");
    edge_every_timeout();
    edge_age_after_clear(16, 300, 150);
    edge_ack_burst(6);
    edge_core_reset_frame('{20, 24, 28, 40, 42, 44, 46, 48, 50, 52, 54}, 300);
    drain("edges", 20000);
    read_counters(values);
    show_counters(values);
    check_tx_counters(values, "edges");
  endtask

  // LONG HEADS
  // A head of length 10 to 15 is dropped and takes the port out of frame, so the body flits behind it are
  // discarded and the next head starts a packet. Every such length is followed by 0 to 3 body flits and
  // then by a good packet for another destination.
  task automatic test_long_head();
    logic [31:0] values [COUNTERS];
    int heads;
    timeout_ticks = 600;
    bring_up("long_head");
    start_port("long_head");
    traffic(0, 0, 1, 0);
    heads = 0;
    for (int len = 10; len <= 15; len++) begin
      for (int body = 0; body <= 3; body++) begin
        fabric.queue_packet(pick_dest(heads % 4), len, 0, 1 + body);
        fabric.queue_packet(pick_dest(4 + heads % 4), rnd_range(2, 9));
        heads++;
      end
    end
    drain("long heads", 10000);
    read_counters(values);
    show_counters(values);
    check_tx_counters(values, "long heads");
    expect_counter(values, 7, heads, "long heads: each head of length 10 to 15 dropped and counted once");
    verdict($sformatf("long heads: %0d heads of length 10 to 15 with 0 to 3 body flits each dropped, the packet behind each sent whole",
                      heads));
  endtask

  // ACK BY AGE AT THE TOP OF ITS RANGE
  // With ACK_CFG.age 0xFFFF and PRESCALE 0 an unacked source is past its age for one tick of the 16-bit
  // time circle only. Four sources commit one packet each at spread cycles, the count is out of reach,
  // and each must be acked by the age, not before it and at most the age scan and the transmit pipeline
  // after it.
  localparam int AGE_WRAP_SOURCES = 4;
  localparam int AGE_WRAP_SLACK   = 40;        // commit to delivery, and the ack request to the PHY port

  task automatic test_age_wrap();
    logic [31:0] values [COUNTERS];
    int     source [AGE_WRAP_SOURCES];
    int     index [AGE_WRAP_SOURCES];
    int     acks_before [AGE_WRAP_SOURCES];
    longint start_at [AGE_WRAP_SOURCES];
    longint delivered_at [AGE_WRAP_SOURCES];
    longint acked_at [AGE_WRAP_SOURCES];
    longint give_up;
    int     open;
    prescale = 0;
    ack_count = 15;
    ack_age = 16'hFFFF;
    timeout_ticks = 600;
    pod.far_timeout = 4 * ack_age;
    pod.far_fixed_len = 2;
    bring_up("age_wrap");
    start_port("age_wrap");
    traffic(0, 0, 1, 0);
    for (int i = 0; i < AGE_WRAP_SOURCES; i++) begin
      source[i] = pick_dest(i);
      index[i] = in_count[source[i]];
      acks_before[i] = pod.acks_to[source[i]];
      start_at[i] = cycles + 100 * i + rnd_range(0, CHIPS - 1);
      delivered_at[i] = -1;
      acked_at[i] = -1;
    end
    give_up = cycles + 100 * AGE_WRAP_SOURCES + CHIPS + 2000 + ack_age;
    open = AGE_WRAP_SOURCES;
    while (open > 0 && cycles < give_up) begin
      @(posedge core_clk);
      for (int i = 0; i < AGE_WRAP_SOURCES; i++) begin
        if (cycles == start_at[i]) begin
          pod.fs_credit[source[i]] = 1;
        end
        if (delivered_at[i] < 0 && in_count[source[i]] > index[i] && (in_state[source[i]][index[i]] & 1) != 0) begin
          delivered_at[i] = cycles;
        end
        if (acked_at[i] < 0 && pod.acks_to[source[i]] != acks_before[i]) begin
          acked_at[i] = cycles;
          open--;
        end
      end
    end
    for (int i = 0; i < AGE_WRAP_SOURCES; i++) begin
      if (delivered_at[i] < 0) begin
        fail($sformatf("ack age 0x%04h: packet from chip %0d not delivered", ack_age, source[i]));
      end else if (acked_at[i] < 0) begin
        fail($sformatf("ack age 0x%04h: no ACK to chip %0d within %0d cycles of its packet's delivery",
                       ack_age, source[i], give_up - delivered_at[i]));
      end else if (acked_at[i] < delivered_at[i] + ack_age - AGE_WRAP_SLACK ||
                   acked_at[i] > delivered_at[i] + ack_age + CHIPS + 3 + AGE_WRAP_SLACK) begin
        fail($sformatf("ack age 0x%04h: ACK to chip %0d %0d cycles after its packet's delivery, %0d to %0d expected",
                       ack_age, source[i], acked_at[i] - delivered_at[i], ack_age - AGE_WRAP_SLACK,
                       ack_age + CHIPS + 3 + AGE_WRAP_SLACK));
      end else begin
        note($sformatf("ack age 0x%04h: ACK to chip %0d %0d cycles after its packet's delivery",
                       ack_age, source[i], acked_at[i] - delivered_at[i]));
      end
    end
    drain("ack age", 5000);
    read_counters(values);
    show_counters(values);
    check_tx_counters(values, "ack age");
    verdict($sformatf("ack age 0x%04h: one packet from each of %0d sources, each acked by its age alone", ack_age,
                      AGE_WRAP_SOURCES));
  endtask

  // DESKEW AT THE SHORTEST MARKER INTERVAL
  // At AM_INTERVAL 16 these skews leave the markers of one interval 8 ns apart and those of two
  // neighbouring intervals 10 ns apart. The lanes are reset together at random points of an
  // interval, so the search starts from a different marker each round.
  task automatic test_deskew_short();
    logic [31:0] first [COUNTERS];
    logic [31:0] values [COUNTERS];
    int c;
    am_interval = 16;
    fixed_skew = 1;
    lane_skew_ns = '{2.0, 0.8, 8.0, 0.0};
    bring_up("deskew_short");
    start_port("deskew_short");
    c = pick_dest(0);
    for (int round = 0; round < 6; round++) begin
      if (round > 0) begin
        #(real'(rnd_range(0, 15999)) / 1000.0);
        rx_rst_n = 4'h0;
        #(RX_RESET_NS);
        rx_rst_n = 4'hF;
        #(3.0 * real'(am_interval) * rx_period);
        wait_running($sformatf("deskew_short round %0d", round));
      end
      #(real'(am_interval) * rx_period);
      read_counters(first);
      for (int i = 0; i < 3; i++) begin
        pod.send_control(c, 3'd5);
        #(450.0);
      end
      #(100.0);
      read_counters(values);
      if (values[15] != first[15] + 3 || values[9] != first[9]) begin
        fail($sformatf("deskew_short round %0d: CTL_RECEIVED rose by %0d and RX_CRC_ERRORS by %0d after three control flits, 3 and 0 expected",
                       round, values[15] - first[15], values[9] - first[9]));
      end
    end
    verdict("deskew: AM_INTERVAL 16, skews 2.0, 0.8, 8.0 and 0 ns, six lane resets, every control flit received four intervals after lock");
  endtask

  // DESKEW AT A TIE OF MARKER GROUPS
  // At AM_INTERVAL 16 a skew of 8 ns and the crossing uncertainty leave the markers of one interval as
  // far apart as those of two neighbouring intervals, and marker timing alone cannot tell the groups
  // apart. Each setting draws a new lane period, puts one lane at 0 ns, one at 8 ns and the other two
  // anywhere between, and resets the four lanes together at a random point of an interval. The far end
  // sends a reserved control flit in every second slot from the release on. The first of them that
  // counts gives the time from lock to alignment, taken at the lane pins from the slot times.
  // The last settings keep the other two lanes within 0.5 ns of one end, a gap of 7.5 ns or more that
  // keeps the other grouping legal. Single corrupted control flits between good ones must then be
  // dropped and counted, and so must two in a row, with every good control flit after them received.
  localparam int TIE_SETTINGS       = 60;
  localparam int TIE_PROBES         = 50;
  localparam int TIE_ERROR_SETTINGS = 4;
  localparam int TIE_ERRORS         = 4;
  localparam int TIE_ERROR_GOOD     = 3;   // good control flits after each corrupted one

  // After the release the lane's reset, core-reset and interval synchronizers settle, and the lock
  // logic takes markers that the far end drove from the third lane edge on. The lane locks three
  // edges after the far end drives the next marker.
  function automatic real tie_lock_ns(int lane, real released);
    longint index;
    longint marker;
    index = 0;
    while (!pod.drive_ns[lane].exists(index) || pod.drive_ns[lane][index] <= released) begin
      index++;
      if (index > 1000) begin
        fail($sformatf("deskew_tie: lane %0d drove no slot after the release", lane));
        return 0.0;
      end
    end
    index += 2;
    marker = ((index + am_interval - 1) / am_interval + 1) * am_interval;
    if (!pod.drive_ns[lane].exists(marker)) begin
      fail($sformatf("deskew_tie: lane %0d has no time for slot %0d", lane, marker));
      return 0.0;
    end
    return pod.drive_ns[lane][marker] + 3.0 * rx_period;
  endfunction

  task automatic test_deskew_tie();
    real         skews [4];
    real         starts [4];
    real         released;
    real         locked_at;
    real         aligned_at;
    real         worst;
    real         limit;
    logic [31:0] base_ctl;
    logic [31:0] first_ctl;
    logic [31:0] first_crc;
    logic [31:0] last_ctl;
    logic [31:0] last_crc;
    logic [31:0] mid_crc;
    longint      slot;
    int          c;
    int          zero;
    int          full;
    int          received;
    am_interval = 16;
    fixed_skew = 1;
    lane_skew_ns = '{0.0, 0.0, 0.0, 0.0};
    bring_up("deskew_tie");
    start_port("deskew_tie");
    c = pick_dest(0);
    worst = 0.0;
    for (int setting = 0; setting < TIE_SETTINGS + TIE_ERROR_SETTINGS; setting++) begin
      // new skews and lane period, under reset
      zero = rnd_range(0, 3);
      full = (zero + rnd_range(1, 3)) % 4;
      for (int i = 0; i < 4; i++) begin
        skews[i] = real'(rnd_range(0, 8000)) / 1000.0;
      end
      skews[zero] = 0.0;
      skews[full] = 8.0;
      if (setting >= TIE_SETTINGS) begin
        for (int i = 0; i < 4; i++) begin
          if (i != zero && i != full) begin
            skews[i] = real'(rnd_range(0, 500)) / 1000.0;
            if (setting % 2 == 1) begin
              skews[i] = 8.0 - skews[i];
            end
          end
        end
      end
      rx_rst_n = 4'h0;
      pod.watch = 0;
      rx_period = 1.0 + real'(rnd_range(-300, 300)) * 1.0e-6;
      for (int i = 0; i < 4; i++) begin
        rx_phase[i] = real'(rnd_range(0, 999)) / 1000.0 * rx_period;
      end
      clock_epoch++;
      #(20.0);
      for (int i = 0; i < 4; i++) begin
        starts[i] = $realtime + 20.0 + skews[i];
      end
      pod.restart_lanes(starts);
      apb.read(R_CTL_RECEIVED, base_ctl);

      // release, with the probe flits queued from the same moment
      // An idle flit of random content follows each probe, so that every lane differs between two
      // flits one interval apart, as it does in traffic.
      #(2.0 * real'(am_interval) * rx_period + real'(rnd_range(0, 15999)) / 1000.0);
      pod.watch = 1;
      for (int k = 0; k < TIE_PROBES; k++) begin
        pod.send_control(c, 3'd5);
        pod.send_idle();
      end
      rx_rst_n = 4'hF;
      released = $realtime;

      // traffic from three intervals after STATUS shows lock
      wait_running($sformatf("deskew_tie setting %0d", setting));
      wait (pod.inject_flits.size() == 0);
      #(30.0);
      apb.read(R_CTL_RECEIVED, first_ctl);
      apb.read(R_RX_CRC_ERRORS, first_crc);
      for (int k = 0; k < 4; k++) begin
        pod.send_control(c, 3'd5);
        #(10.0);
      end
      #(100.0);
      apb.read(R_CTL_RECEIVED, last_ctl);
      apb.read(R_RX_CRC_ERRORS, last_crc);
      if (last_ctl != first_ctl + 4 || last_crc != first_crc) begin
        fail($sformatf("deskew_tie setting %0d (skews %0.3f %0.3f %0.3f %0.3f ns, period %0.4f ns): CTL_RECEIVED rose by %0d and RX_CRC_ERRORS by %0d after four control flits, 4 and 0 expected",
                       setting, skews[0], skews[1], skews[2], skews[3], rx_period, last_ctl - first_ctl,
                       last_crc - first_crc));
      end

      // lock to alignment
      received = int'(first_ctl - base_ctl);
      if (received <= 0 || received > TIE_PROBES) begin
        fail($sformatf("deskew_tie setting %0d: %0d of %0d probe flits counted", setting, received, TIE_PROBES));
        continue;
      end
      locked_at = 0.0;
      for (int i = 0; i < 4; i++) begin
        real lane_lock;
        lane_lock = tie_lock_ns(i, released);
        if (lane_lock > locked_at) begin
          locked_at = lane_lock;
        end
      end
      slot = pod.inject_slots[2 * (TIE_PROBES - received)];
      aligned_at = 0.0;
      for (int i = 0; i < 4; i++) begin
        if (pod.drive_ns[i][slot] > aligned_at) begin
          aligned_at = pod.drive_ns[i][slot];
        end
      end
      limit = 3.0 * real'(am_interval) * rx_period;
      if (aligned_at - locked_at > worst) begin
        worst = aligned_at - locked_at;
      end
      if (verbose > 0) begin
        note($sformatf("deskew_tie setting %0d: skews %0.3f %0.3f %0.3f %0.3f ns, lock at %0.3f ns, first counted flit %0.3f ns later",
                       setting, skews[0], skews[1], skews[2], skews[3], locked_at - released, aligned_at - locked_at));
      end
      if (aligned_at - locked_at > limit) begin
        fail($sformatf("deskew_tie setting %0d (skews %0.3f %0.3f %0.3f %0.3f ns): the first counted flit left %0.3f ns after lock, more than three intervals (%0.3f ns)",
                       setting, skews[0], skews[1], skews[2], skews[3], aligned_at - locked_at, limit));
      end

      // single CRC errors while the content check is on
      if (setting < TIE_SETTINGS) begin
        continue;
      end
      apb.read(R_CTL_RECEIVED, first_ctl);
      apb.read(R_RX_CRC_ERRORS, first_crc);
      for (int k = 0; k < TIE_ERRORS; k++) begin
        pod.send_bad_control(c, 3'd5);
        for (int g = 0; g < TIE_ERROR_GOOD; g++) begin
          pod.send_control(c, 3'd5);
        end
      end
      wait (pod.inject_flits.size() == 0);
      #(100.0);
      apb.read(R_CTL_RECEIVED, last_ctl);
      apb.read(R_RX_CRC_ERRORS, last_crc);
      if (last_ctl != first_ctl + TIE_ERRORS * TIE_ERROR_GOOD || last_crc != first_crc + TIE_ERRORS) begin
        fail($sformatf("deskew_tie setting %0d (skews %0.3f %0.3f %0.3f %0.3f ns, period %0.4f ns): CTL_RECEIVED rose by %0d and RX_CRC_ERRORS by %0d after %0d single corrupted control flits each followed by %0d good ones, %0d and %0d expected",
                       setting, skews[0], skews[1], skews[2], skews[3], rx_period, last_ctl - first_ctl,
                       last_crc - first_crc, TIE_ERRORS, TIE_ERROR_GOOD, TIE_ERRORS * TIE_ERROR_GOOD, TIE_ERRORS));
      end

      // Two CRC errors in a row are two errors, and the lanes stay where they are.
      apb.read(R_CTL_RECEIVED, first_ctl);
      apb.read(R_RX_CRC_ERRORS, first_crc);
      pod.send_bad_control(c, 3'd5);
      pod.send_bad_control(c, 3'd5);
      wait (pod.inject_flits.size() == 0);
      #(4.0 * real'(am_interval) * rx_period);
      apb.read(R_RX_CRC_ERRORS, mid_crc);
      for (int g = 0; g < TIE_ERROR_GOOD; g++) begin
        pod.send_control(c, 3'd5);
      end
      wait (pod.inject_flits.size() == 0);
      #(100.0);
      apb.read(R_CTL_RECEIVED, last_ctl);
      apb.read(R_RX_CRC_ERRORS, last_crc);
      if (mid_crc != first_crc + 2 || last_crc != mid_crc || last_ctl != first_ctl + TIE_ERROR_GOOD) begin
        fail($sformatf("deskew_tie setting %0d (skews %0.3f %0.3f %0.3f %0.3f ns): two corrupted flits in a row gave %0d CRC errors (2 expected), then %0d more and %0d of %0d control flits",
                       setting, skews[0], skews[1], skews[2], skews[3], mid_crc - first_crc, last_crc - mid_crc,
                       last_ctl - first_ctl, TIE_ERROR_GOOD));
      end
    end
    pod.watch = 0;
    verdict($sformatf("deskew tie: AM_INTERVAL 16, %0d settings of skews from 0 to 8 ns, lanes reset together: control flits received from three intervals after lock, lock to alignment at most %0.3f ns, and in %0d settings with the other grouping legal %0d single CRC errors and two in a row each counted with every good control flit received",
                      TIE_SETTINGS + TIE_ERROR_SETTINGS, worst, TIE_ERROR_SETTINGS, TIE_ERRORS));
  endtask

  // DESKEW WITH IDLE FLITS OF CONSTANT CONTENT
  // The far end fills every slot between flits with the same idle flit, so a flit passes its CRC
  // whether or not lanes stand an interval apart, until a flit of other content comes. The lanes are
  // reset together for 6 ns at a random point of an interval, and four intervals after STATUS shows
  // lock five reserved control flits, 300 core cycles apart, must all be received with no CRC error.
  // The first settings are skews at which the lanes were once left an interval apart; the rest put
  // one lane at 0 ns, one at 8 ns and the other two anywhere between, every third setting with both
  // within 0.5 ns of one end. The last settings corrupt one idle flit first, while the two groupings
  // still stand: that error may be counted or not, and must not cost a later control flit.
  localparam int IDLE_SETTINGS     = 16;
  localparam int IDLE_BAD_SETTINGS = 4;
  localparam int IDLE_PROBES       = 5;

  task automatic test_deskew_idle();
    real         skews [4];
    real         starts [4];
    real         fixed [4][4];
    logic [31:0] first_ctl;
    logic [31:0] first_crc;
    logic [31:0] mid_crc;
    logic [31:0] last_ctl;
    logic [31:0] last_crc;
    logic [31:0] status;
    string       corrupted;
    string       at_bad;
    int          c;
    int          zero;
    int          full;
    int          bad;
    fixed[0] = '{0.198, 1.506, 8.000, 0.831};
    fixed[1] = '{8.000, 0.841, 6.764, 0.000};
    fixed[2] = '{1.591, 8.000, 0.000, 7.887};
    fixed[3] = '{1.377, 8.000, 1.856, 7.814};
    am_interval = 16;
    fixed_skew = 1;
    lane_skew_ns = '{0.0, 0.0, 0.0, 0.0};
    bring_up("deskew_idle");
    pod.idle_const = 1;
    start_port("deskew_idle");
    c = pick_dest(0);
    for (int setting = 0; setting < IDLE_SETTINGS; setting++) begin
      if (setting < 4) begin
        skews = fixed[setting];
      end else begin
        zero = rnd_range(0, 3);
        full = (zero + rnd_range(1, 3)) % 4;
        for (int i = 0; i < 4; i++) begin
          skews[i] = real'(rnd_range(0, 8000)) / 1000.0;
          if (setting % 3 == 0) begin
            skews[i] = real'(rnd_range(0, 500)) / 1000.0;
            if (rnd_range(0, 1) == 1) begin
              skews[i] = 8.0 - skews[i];
            end
          end
        end
        skews[zero] = 0.0;
        skews[full] = 8.0;
      end
      bad = (setting >= IDLE_SETTINGS - IDLE_BAD_SETTINGS);
      corrupted = "";
      at_bad = "";

      // new skews and lane period, under reset
      rx_rst_n = 4'h0;
      rx_period = 1.0 + real'(rnd_range(-300, 300)) * 1.0e-6;
      for (int i = 0; i < 4; i++) begin
        rx_phase[i] = real'(rnd_range(0, 999)) / 1000.0 * rx_period;
      end
      clock_epoch++;
      #(20.0);
      for (int i = 0; i < 4; i++) begin
        starts[i] = $realtime + 20.0 + skews[i];
      end
      pod.restart_lanes(starts);
      #(2.0 * real'(am_interval) * rx_period);
      rx_rst_n = 4'hF;
      // the pulse of the setting, at a random point of an interval
      #(real'(rnd_range(0, 15999)) / 1000.0 + 100.0);
      rx_rst_n = 4'h0;
      #(6.0);
      rx_rst_n = 4'hF;

      wait_running($sformatf("deskew_idle setting %0d", setting));
      #(real'(am_interval) * rx_period);
      apb.read(R_CTL_RECEIVED, first_ctl);
      apb.read(R_RX_CRC_ERRORS, first_crc);
      mid_crc = first_crc;
      if (bad) begin
        pod.send_bad_idle();
        wait (pod.inject_flits.size() == 0);
        #(3.0 * real'(am_interval) * rx_period);
        apb.read(R_RX_CRC_ERRORS, mid_crc);
        corrupted = ", one idle flit corrupted";
        at_bad = $sformatf(" (%0d at the corrupted idle flit)", mid_crc - first_crc);
      end
      for (int k = 0; k < IDLE_PROBES; k++) begin
        if (k > 0) begin
          wait_core(300);
        end
        pod.send_control_fields(c, 3'(rnd_range(5, 7)), 12'(rnd_range(0, 4095)), 3'(rnd_range(0, 7)));
      end
      wait (pod.inject_flits.size() == 0);
      #(100.0);
      apb.read(R_CTL_RECEIVED, last_ctl);
      apb.read(R_RX_CRC_ERRORS, last_crc);
      apb.read(R_STATUS, status);
      if (last_ctl != first_ctl + IDLE_PROBES || last_crc != mid_crc || mid_crc > first_crc + 1) begin
        fail($sformatf("deskew_idle setting %0d (skews %0.3f %0.3f %0.3f %0.3f ns, period %0.4f ns%s): CTL_RECEIVED rose by %0d and RX_CRC_ERRORS by %0d%s after %0d control flits, %0d and 0 expected (STATUS 0x%03h)",
                       setting, skews[0], skews[1], skews[2], skews[3], rx_period, corrupted,
                       last_ctl - first_ctl, last_crc - mid_crc, at_bad, IDLE_PROBES, IDLE_PROBES, status[11:0]));
      end else if (verbose > 0) begin
        note($sformatf("deskew_idle setting %0d: skews %0.3f %0.3f %0.3f %0.3f ns, %0d control flits received%s",
                       setting, skews[0], skews[1], skews[2], skews[3], IDLE_PROBES, at_bad));
      end
    end
    pod.idle_const = 0;
    verdict($sformatf("deskew with idle flits of constant content: AM_INTERVAL 16, %0d settings of skews from 0 to 8 ns, lanes reset together for 6 ns: %0d control flits received from four intervals after lock with no CRC error, %0d settings after a corrupted idle flit",
                      IDLE_SETTINGS, IDLE_PROBES, IDLE_BAD_SETTINGS));
  endtask

  // DEDUP CHECK BEHIND AN UNFINISHED COMMIT OR SLIDE
  // Each case re-bases one chip in a newer session, then sends two units from it with 0 to 2 idle flits
  // between them, so that the second unit's check takes the first one's state from the context, the
  // normalize stages or the flops before the first one's base has advanced.
  function automatic int base_packet(int c, logic [11:0] seq);
    int k;
    k = in_count[c];
    in_len[c][k] = 8'd2;
    in_seq[c][k] = seq;
    in_session[c][k] = pod.fs_session[c];
    in_state[c][k] = 0;
    in_acked[c][k] = 0;
    in_count[c] = k + 1;
    for (int i = 0; i < 2; i++) begin
      pod.inject_flits.push_back(pod.packet_flit(c, k, i, pod.fs_path[c]));
    end
    return k;
  endfunction

  function automatic void base_idle(int gap);
    for (int i = 0; i < gap; i++) begin
      pod.inject_flits.push_back(seal({KIND_IDLE, 222'(0)}));
    end
  endfunction

  task automatic base_settle(int cycles);
    while (pod.inject_flits.size() != 0) begin
      @(posedge core_clk);
    end
    wait_core(cycles);
  endtask

  task automatic base_counts(output int packets, output int duplicates, output int far_ahead);
    logic [31:0] value;
    apb.read(R_RX_PACKETS, value);
    packets = int'(value);
    apb.read(R_RX_DUPLICATES, value);
    duplicates = int'(value);
    apb.read(R_RX_FAR_AHEAD, value);
    far_ahead = int'(value);
  endtask

  function automatic bit base_delivered(int c, int k);
    bit seen;
    seen = (in_state[c][k] & 1) != 0;
    in_state[c][k] = byte'(in_state[c][k] | 2);
    return seen;
  endfunction

  task automatic base_case(int c, int kind, int gap);
    logic [11:0] b;
    string what;
    int first, second, distance, commits, repeats, far;
    int packets [2], duplicates [2], far_ahead [2];
    bit first_seen, second_seen;
    b = 12'(rnd());
    pod.fs_session[c] = pod.fs_session[c] + 3'd1;
    pod.send_offer(c, pod.fs_session[c], b);
    base_settle(100);
    base_counts(packets[0], duplicates[0], far_ahead[0]);
    first = -1;
    second = -1;
    case (kind)
      0: begin
        first = base_packet(c, b);
        base_idle(gap);
        second = base_packet(c, b + 12'd256);
        pod.send_ghost(c, b + 12'd256);
        base_settle(100);
        pod.send_ghost(c, b + 12'd256);
        what = "packets at b, b + 256 and b + 256 twice more";
        commits = 2;
        repeats = 2;
        far = 0;
      end
      1: begin
        first = base_packet(c, b);
        base_idle(gap);
        pod.send_ghost(c, b + 12'd2048);
        what = "packets at b and b + 2048";
        commits = 1;
        repeats = 0;
        far = 1;
      end
      2: begin
        first = base_packet(c, b);
        base_idle(gap);
        pod.send_offer(c, pod.fs_session[c], b + 12'd2048);
        base_settle(100);
        second = base_packet(c, b + 12'd2048);
        what = "a packet at b, SYNC_OFFER at b + 2048, a packet at b + 2048";
        commits = 2;
        repeats = 0;
        far = 0;
      end
      3: begin
        distance = rnd_range(2, 255);
        pod.send_offer(c, pod.fs_session[c], b + 12'(distance));
        base_idle(gap);
        second = base_packet(c, b + 12'(distance + 254 + gap % 2));
        pod.send_ghost(c, b + 12'(distance + 254 + gap % 2));
        what = $sformatf("SYNC_OFFER at b + %0d, a packet at b + %0d twice", distance, distance + 254 + gap % 2);
        commits = 1;
        repeats = 1;
        far = 0;
      end
      default: begin
        pod.send_offer(c, pod.fs_session[c], b + 12'd300);
        base_idle(gap);
        pod.send_ghost(c, b + 12'(300 + 2046 + gap % 2));
        what = $sformatf("SYNC_OFFER at b + 300, a packet at b + %0d", 300 + 2046 + gap % 2);
        commits = 0;
        repeats = 0;
        far = 1;
      end
    endcase
    base_settle(300);
    base_counts(packets[1], duplicates[1], far_ahead[1]);
    first_seen = first < 0 || base_delivered(c, first);
    second_seen = second < 0 || base_delivered(c, second);
    if (!first_seen || !second_seen || packets[1] - packets[0] != commits || duplicates[1] - duplicates[0] != repeats ||
        far_ahead[1] - far_ahead[0] != far) begin
      fail($sformatf("dedup_base: %s, %0d idle flits after the first unit, b %0d: %0d commits, %0d duplicates, %0d far ahead, packets delivered %0d and %0d, expected %0d, %0d and %0d",
                     what, gap, b, packets[1] - packets[0], duplicates[1] - duplicates[0], far_ahead[1] - far_ahead[0],
                     first_seen, second_seen, commits, repeats, far));
    end
  endtask

  task automatic test_dedup_base();
    int c;
    bring_up("dedup_base");
    start_port("dedup_base");
    c = pick_dest(2);
    pod.hold_sends[c] = 1;
    pod.out_block[c] = 1;
    in_order_free[c] = 1;
    for (int kind = 0; kind < 5; kind++) begin
      for (int gap = 0; gap < 3; gap++) begin
        base_case(c, kind, gap);
      end
    end
    pod.out_block[c] = 0;
    verdict($sformatf("dedup_base: chip %0d, a second unit behind an unfinished commit or slide in 5 cases with 0 to 2 idle flits between, each outcome that of the units one at a time",
                      c));
  endtask

  // FAILURE PICKS
  // RETRY_LIMIT is 0, so the first timeout of a destination fails it. Each trial takes a fresh destination
  // and its first packet, which also carries the offer of sequence 0, so the failure gives up sequence 0.
  localparam int FAIL_TIMEOUT = 120;

  function automatic int fail_dest(int index);
    return (chip_id + 1 + index) % CHIPS;
  endfunction

  task automatic fail_bring_up(string what);
    timeout_ticks = FAIL_TIMEOUT;
    prescale = 0;
    retry_limit = 0;
    bring_up(what);
    start_port(what);
    traffic(0, 0, 0, 0);
    strict_order = 0;
  endtask

  task automatic fail_trial_start(int d, string what, output longint deadline);
    longint limit;
    pod.tm_active = 1;
    pod.tm_dst = d;
    pod.tm_head_cycle = -1;
    pod.tm_seq_known = 0;
    fabric.queue_packet(d, 2);
    limit = pod.now + 2000;
    while (pod.tm_head_cycle < 0 && pod.now < limit) begin
      wait_core(1);
    end
    pod.tm_active = 0;
    if (pod.tm_head_cycle < 0) begin
      fail($sformatf("%s: no packet to %0d on the PHY port", what, d));
    end
    deadline = pod.tm_head_cycle + FAIL_TIMEOUT;
  endtask

  // OFFER AFTER A FAILURE
  // A SYNC_ACCEPT of sequence 0, or a SYNC_REQ to a synced destination, is put on the lanes a few cycles
  // before the deadline, and the lead is swept so that release applies it before, at and just after the
  // failing pick. When the failure comes first, the offer that the flit draws must start at sequence 1,
  // the next sequence, because sequence 0 went with the discarded window. A flit that comes first draws
  // its offer before the timeout, which then fails the destination one TIMEOUT later.
  task automatic test_fail_offer();
    logic [31:0] value;
    int index, offers, fails, drawn, early;
    longint deadline;
    string kind;
    fail_bring_up("fail_offer");
    index = 0;
    for (int variant = 0; variant < 2; variant++) begin
      kind = variant == 0 ? "SYNC_ACCEPT" : "SYNC_REQ";
      drawn = 0;
      early = 0;
      for (int lead = 12; lead <= 27; lead++) begin
        int d;
        d = fail_dest(index);
        index++;

        // The far chip hears nothing in the accept case. In the SYNC_REQ case it takes the offer and loses the
        // packet, so the destination is synced when it fails.
        if (variant == 0) begin
          pod.out_block[d] = 1;
        end else begin
          pod.drop_next_out[d] = 1000;
        end
        apb.read(R_TX_DEST_FAILS, value);
        fails = int'(value);
        fail_trial_start(d, "fail_offer", deadline);
        offers = pod.offers_to[d];

        while (pod.now < deadline - lead) begin
          wait_core(1);
        end
        pod.inject_flits.push_back(ctl_flit(chip_id, d, variant == 0 ? CT_ACCEPT : CT_REQ, 12'd0, pod.fs_path[d], 3'(session)));

        while (pod.now < deadline + 50) begin
          wait_core(1);
        end
        apb.read(R_TX_DEST_FAILS, value);
        if (int'(value) != fails + 1) begin
          early++;
        end else if (pod.offers_to[d] != offers) begin
          drawn++;
          if (pod.offers_to[d] != offers + 1 || pod.offer_start_to[d] != 12'd1) begin
            fail($sformatf("fail_offer: %s %0d cycles ahead of the deadline of %0d drew %0d offers, the last of start %0d; one of start 1 expected after the failure",
                           kind, lead, d, pod.offers_to[d] - offers, pod.offer_start_to[d]));
          end
        end

        // the failure of a trial whose flit came first, or of the offer that the failure drew
        while (pod.now < deadline + FAIL_TIMEOUT + 60) begin
          wait_core(1);
        end
        mark_out_lost(d);
      end
      if (drawn == 0) begin
        fail($sformatf("fail_offer: no %s drew an offer after the failure", kind));
      end
      verdict($sformatf("fail_offer: %s 12 to 27 cycles ahead of the deadline, %0d offers drawn after the failure each of start 1, %0d flits applied before it",
                        kind, drawn, early));
    end
  endtask

  // PACKET ISSUED AT THE FAILING PICK
  // The far chip hears nothing. A burst of eight 2-flit packets for the destination starts at a swept lead
  // before the deadline, so that in some trials a packet issues in the cycle of the failing pick and goes out
  // as a new packet after it. The discard takes that packet with the window, and its head must not arm the
  // failed destination again: every trial counts exactly one failure and one timeout.
  task automatic test_fail_arm();
    logic [31:0] value;
    int fails, timeouts, heads, late;
    int leads [6];
    longint deadline, last_head;
    leads = '{2, 7, 12, 17, 22, 27};
    fail_bring_up("fail_arm");
    late = 0;
    foreach (leads[i]) begin
      int d;
      d = fail_dest(i);
      pod.out_block[d] = 1;
      apb.read(R_TX_DEST_FAILS, value);
      fails = int'(value);
      apb.read(R_TX_TIMEOUTS, value);
      timeouts = int'(value);
      fail_trial_start(d, "fail_arm", deadline);

      while (pod.now < deadline - leads[i]) begin
        wait_core(1);
      end
      for (int k = 0; k < 8; k++) begin
        fabric.queue_packet(d, 2);
      end

      // A head taken after the failing pick (cycle 2 from the deadline) was issued at that pick or later.
      heads = pod.phy_new_heads;
      last_head = -1;
      while (pod.now < deadline + FAIL_TIMEOUT + 60) begin
        wait_core(1);
        if (pod.phy_new_heads != heads) begin
          heads = pod.phy_new_heads;
          last_head = pod.now;
        end
      end
      if (last_head > deadline + 2) begin
        late++;
      end

      apb.read(R_TX_DEST_FAILS, value);
      if (int'(value) != fails + 1) begin
        fail($sformatf("fail_arm: TX_DEST_FAILS rose by %0d for one failure of %0d, burst %0d cycles ahead of the deadline, last new head %0d cycles after it",
                       int'(value) - fails, d, leads[i], last_head - deadline));
      end
      apb.read(R_TX_TIMEOUTS, value);
      if (int'(value) != timeouts + 1) begin
        fail($sformatf("fail_arm: TX_TIMEOUTS rose by %0d for one failure of %0d at RETRY_LIMIT 0, burst %0d cycles ahead of the deadline",
                       int'(value) - timeouts, d, leads[i]));
      end
      mark_out_lost(d);
    end
    if (late == 0) begin
      fail("fail_arm: no new head went out after a failing pick");
    end
    verdict($sformatf("fail_arm: bursts 2 to 27 cycles ahead of the deadline, %0d trials with a new head after the failing pick, one failure and one timeout each",
                      late));
  endtask

  // ACK BEFORE SYNC
  // Every far chip holds its ACKs while the port fills the other windows with 2-flit packets, then all ACKs
  // go out in one burst with chip d's last, and chip d restarts. Release is busy with the other ACKs long
  // after the SYNC_REQ of chip d arrives, and the offer that the SYNC_REQ draws must still start behind the
  // packets that d has acked, so none of them is delivered twice. Each other chip then takes one more packet
  // without a timeout, which shows that the SYNC_REQ of d cleared no held ACK but its own.
  task automatic test_ack_before_sync();
    int d, extra, total, delivered_before, offers_before, requests_before, acked, lag;
    int resent_before, stuck, first_stuck, free_cycles, e, busy_cycles, busy_stuck;
    logic [31:0] timeouts_before, timeouts_after;
    longint limit, burst_at, queued_at;
    timeout_ticks = 30000;
    prescale = 0;
    bring_up("ack_before_sync");
    start_port("ack_before_sync");
    traffic(0, 0, 0, 0);
    d = pick_dest(0);

    // one synced and acked packet per chip, chip d alone first
    fabric.queue_packet(d, 2);
    wait_core(400);
    for (int c = 0; c < CHIPS; c++) begin
      if (c != d) begin
        fabric.queue_packet(c, 2);
      end
    end
    drain("ack_before_sync warm-up", 20000);

    // full windows with the ACKs held
    extra = rnd_range(2, 5);
    total = 0;
    for (int c = 0; c < CHIPS; c++) begin
      pod.hold_acks[c] = 1;
    end
    for (int c = 0; c < CHIPS; c++) begin
      int count;
      count = c == d ? extra : WINDOW / 2;
      for (int k = 0; k < count; k++) begin
        fabric.queue_packet(c, 2);
      end
      total += count;
    end
    delivered_before = out_delivered;
    limit = cycles + 20000;
    while (out_delivered < delivered_before + total && cycles < limit) begin
      wait_core(50);
    end
    if (out_delivered < delivered_before + total) begin
      fail($sformatf("ack_before_sync: %0d of %0d packets delivered with the ACKs held", out_delivered - delivered_before, total));
    end
    wait_core(2 * pod.far_ack_age);

    // one ACK per chip in the burst
    for (int c = 0; c < CHIPS; c++) begin
      while (pod.ctl_held[c].size() > 1) begin
        void'(pod.ctl_held[c].pop_front());
      end
    end
    acked = int'(pod.fr_base[d]);
    if (pod.ctl_held[d].size() != 1 || int'(pod.ctl_held[d][0][209:198]) != acked || acked != extra + 1) begin
      fail($sformatf("ack_before_sync: chip %0d holds no ACK of seq %0d for its %0d packets", d, acked, extra + 1));
    end
    burst_at = pod.now;
    for (int i = 1; i <= CHIPS; i++) begin
      pod.release_acks((d + i) % CHIPS);
    end

    // chip d restarts with every packet it took acked, so a second copy of any of them is an error
    pod.far_chip_reset(d);
    for (int k = 0; k < out_count[d]; k++) begin
      out_state[d][k] = byte'(out_state[d][k] & 8'hFB);
    end
    offers_before = pod.offers_to[d];
    requests_before = pod.far_reqs_sent;
    wait_core(rnd_range(500, 800));
    fabric.queue_packet(d, 2);
    limit = cycles + 3000;
    while (pod.far_reqs_sent == requests_before && cycles < limit) begin
      wait_core(1);
    end
    lag = int'(pod.now - burst_at) + pod.in_latency;
    drain("ack_before_sync", 20000);

    if (pod.far_reqs_sent == requests_before) begin
      fail($sformatf("ack_before_sync: chip %0d sent no SYNC_REQ after its restart", d));
    end
    if (pod.offers_to[d] != offers_before + 1 || int'(pod.offer_start_to[d]) != acked) begin
      fail($sformatf("ack_before_sync: %0d offers to chip %0d after its restart, the last of start %0d; one of start %0d expected",
                     pod.offers_to[d] - offers_before, d, pod.offer_start_to[d], acked));
    end

    // other windows freed
    // A window whose ACK was lost stays full until TIMEOUT (30000 cycles) runs out, so the bound of 3000
    // cycles for one short packet per chip leaves no room for a resend.
    apb.read(R_TX_TIMEOUTS, timeouts_before);
    resent_before = pod.phy_resent_flits;
    delivered_before = out_delivered;
    for (int i = 1; i < CHIPS; i++) begin
      fabric.queue_packet((d + i) % CHIPS, 2);
    end
    queued_at = cycles;
    limit = cycles + 3000;
    while (out_delivered < delivered_before + CHIPS - 1 && cycles < limit) begin
      wait_core(10);
    end
    free_cycles = int'(cycles - queued_at);
    stuck = 0;
    first_stuck = -1;
    for (int c = 0; c < CHIPS; c++) begin
      if (c != d && (out_state[c][out_count[c] - 1] & 1) == 0) begin
        if (stuck == 0) begin
          first_stuck = c;
        end
        stuck++;
      end
    end
    if (stuck != 0) begin
      fail($sformatf("ack_before_sync: %0d of %0d chips took no new packet in 3000 cycles after the SYNC_REQ of chip %0d (first chip %0d), their ACKs in the burst were not applied",
                     stuck, CHIPS - 1, d, first_stuck));
    end
    drain("ack_before_sync, one packet per chip", 20000);
    apb.read(R_TX_TIMEOUTS, timeouts_after);
    if (timeouts_after != timeouts_before || pod.phy_resent_flits != resent_before) begin
      fail($sformatf("ack_before_sync: TX_TIMEOUTS +%0d and %0d flits resent with one new packet per chip; none expected",
                     timeouts_after - timeouts_before, pod.phy_resent_flits - resent_before));
    end
    // BUSY behind a burst of ACKs
    // Chip e sends a BUSY right behind its own ACK, the last of the burst, while the other chips' ACKs are
    // still held in release. The BUSY takes e's ACK into its queue entry, and every other chip's held ACK
    // must stay and be applied, so each of them takes one more packet well inside TIMEOUT.
    e = (d + 1) % CHIPS;
    for (int c = 0; c < CHIPS; c++) begin
      pod.hold_acks[c] = 1;
    end
    total = 0;
    for (int c = 0; c < CHIPS; c++) begin
      for (int k = 0; k < WINDOW / 2; k++) begin
        fabric.queue_packet(c, 2);
      end
      total += WINDOW / 2;
    end
    delivered_before = out_delivered;
    limit = cycles + 20000;
    while (out_delivered < delivered_before + total && cycles < limit) begin
      wait_core(50);
    end
    if (out_delivered < delivered_before + total) begin
      fail($sformatf("ack_before_sync, BUSY: %0d of %0d packets delivered with the ACKs held", out_delivered - delivered_before, total));
    end
    wait_core(2 * pod.far_ack_age);
    for (int c = 0; c < CHIPS; c++) begin
      while (pod.ctl_held[c].size() > 1) begin
        void'(pod.ctl_held[c].pop_front());
      end
    end
    for (int i = 1; i <= CHIPS; i++) begin
      pod.release_acks((e + i) % CHIPS);
    end
    pod.far_send_ctl(e, CT_BUSY, pod.fr_base[e], pod.fr_path[e], pod.fr_session[e]);
    delivered_before = out_delivered;
    for (int i = 1; i < CHIPS; i++) begin
      fabric.queue_packet((e + i) % CHIPS, 2);
    end
    queued_at = cycles;
    limit = cycles + 3000;
    while (out_delivered < delivered_before + CHIPS - 1 && cycles < limit) begin
      wait_core(10);
    end
    busy_cycles = int'(cycles - queued_at);
    busy_stuck = 0;
    for (int c = 0; c < CHIPS; c++) begin
      if (c != e && (out_state[c][out_count[c] - 1] & 1) == 0) begin
        if (busy_stuck == 0) begin
          first_stuck = c;
        end
        busy_stuck++;
      end
    end
    if (busy_stuck != 0) begin
      fail($sformatf("ack_before_sync: %0d of %0d chips took no new packet in 3000 cycles after a BUSY of chip %0d behind its ACK (first chip %0d), their ACKs in the burst were not applied",
                     busy_stuck, CHIPS - 1, e, first_stuck));
    end
    drain("ack_before_sync, BUSY", 20000);

    verdict($sformatf("ack_before_sync: %0d full windows and %0d packets to chip %0d acked in one burst, chip %0d restarted, its SYNC_REQ on the lanes %0d cycles after the burst drew an offer of start %0d against an ACK of %0d, no packet delivered twice, one more packet to each of the other chips delivered in %0d cycles without a timeout, and again in %0d cycles after a BUSY of chip %0d behind its ACK",
                      CHIPS - 1, extra + 1, d, d, lag, pod.offer_start_to[d], acked, free_cycles, busy_cycles, e));
  endtask

  // TEST PROCESSES
  // Each test runs in a process of its own, so that no compiled process holds every test. Between tests
  // the processes wait on events, because the simulator evaluates a wait on a level at every step.
  bit   test_go = 1'b0;
  event test_next;
  event test_finished;

  initial begin
    wait (test_go);
    forever begin
      if (test == "workload") begin
        test_workload();
        -> test_finished;
      end
      @(test_next);
    end
  end

  initial begin
    wait (test_go);
    forever begin
      if (test == "timeout") begin
        test_timeout();
        -> test_finished;
      end
      @(test_next);
    end
  end

  initial begin
    wait (test_go);
    forever begin
      if (test == "paths") begin
        test_paths();
        -> test_finished;
      end
      @(test_next);
    end
  end

  initial begin
    wait (test_go);
    forever begin
      if (test == "window") begin
        test_window();
        -> test_finished;
      end
      @(test_next);
    end
  end

  initial begin
    wait (test_go);
    forever begin
      if (test == "stall") begin
        test_stall();
        -> test_finished;
      end
      @(test_next);
    end
  end

  initial begin
    wait (test_go);
    forever begin
      if (test == "session") begin
        test_session();
        -> test_finished;
      end
      @(test_next);
    end
  end

  initial begin
    wait (test_go);
    forever begin
      if (test == "reset_each") begin
        test_reset_each();
        -> test_finished;
      end
      @(test_next);
    end
  end

  initial begin
    wait (test_go);
    forever begin
      if (test == "reset_min") begin
        test_reset_min();
        -> test_finished;
      end
      @(test_next);
    end
  end

  initial begin
    wait (test_go);
    forever begin
      if (test == "faults") begin
        test_faults();
        -> test_finished;
      end
      @(test_next);
    end
  end

  initial begin
    wait (test_go);
    forever begin
      if (test == "corners") begin
        test_corners();
        -> test_finished;
      end
      @(test_next);
    end
  end

  initial begin
    wait (test_go);
    forever begin
      if (test == "edges") begin
        test_edges();
        -> test_finished;
      end
      @(test_next);
    end
  end

  initial begin
    wait (test_go);
    forever begin
      if (test == "long_head") begin
        test_long_head();
        -> test_finished;
      end
      @(test_next);
    end
  end

  initial begin
    wait (test_go);
    forever begin
      if (test == "age_wrap") begin
        test_age_wrap();
        -> test_finished;
      end
      @(test_next);
    end
  end

  initial begin
    wait (test_go);
    forever begin
      if (test == "two_flit_rate") begin
        test_reset_rate("two_flit_rate", 2);
        -> test_finished;
      end
      if (test == "mixed_rate") begin
        test_reset_rate("mixed_rate", 0);
        -> test_finished;
      end
      @(test_next);
    end
  end

  initial begin
    wait (test_go);
    forever begin
      if (test == "deskew_short") begin
        test_deskew_short();
        -> test_finished;
      end
      @(test_next);
    end
  end

  initial begin
    wait (test_go);
    forever begin
      if (test == "deskew_tie") begin
        test_deskew_tie();
        -> test_finished;
      end
      @(test_next);
    end
  end

  initial begin
    wait (test_go);
    forever begin
      if (test == "deskew_idle") begin
        test_deskew_idle();
        -> test_finished;
      end
      @(test_next);
    end
  end

  initial begin
    wait (test_go);
    forever begin
      if (test == "dedup_base") begin
        test_dedup_base();
        -> test_finished;
      end
      @(test_next);
    end
  end

  initial begin
    wait (test_go);
    forever begin
      if (test == "fail_offer") begin
        test_fail_offer();
        -> test_finished;
      end
      @(test_next);
    end
  end

  initial begin
    wait (test_go);
    forever begin
      if (test == "fail_arm") begin
        test_fail_arm();
        -> test_finished;
      end
      @(test_next);
    end
  end

  initial begin
    wait (test_go);
    forever begin
      if (test == "ack_before_sync") begin
        test_ack_before_sync();
        -> test_finished;
      end
      @(test_next);
    end
  end

  // MAIN
  // +test= names one test or several joined by "+", which run one after another with seeds counting up
  // from +seed=.
  string known_tests [$] = '{"workload", "timeout", "paths", "window", "stall", "session", "reset_each", "reset_min", "faults", "corners", "edges", "long_head", "age_wrap", "two_flit_rate", "mixed_rate", "deskew_short", "deskew_tie", "deskew_idle", "dedup_base", "fail_offer", "fail_arm", "ack_before_sync"};

  function automatic void draw_run_settings();
    seed_random(32'(seed));
    chip_id = rnd_range(0, ID_SPACE - 1);
    session = rnd_range(0, 7);
    path_init = {rnd(), rnd()};
    rx_period = 1.0 + real'(rnd_range(-300, 300)) * 1.0e-6;
  endfunction

  initial begin
    real   period;
    int    first_seed;
    string tests [$];
    string name;
    bit    unknown;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    if (!$value$plusargs("verbose=%d", verbose)) begin
      verbose = 0;
    end
    name = "";
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == "+") begin
        tests.push_back(name);
        name = "";
      end else begin
        name = {name, string'(test[i])};
      end
    end
    unknown = 0;
    foreach (tests[k]) begin
      bit found;
      found = 0;
      foreach (known_tests[j]) begin
        found |= tests[k] == known_tests[j];
      end
      if (!found) begin
        fail($sformatf("unknown test %s", tests[k]));
        unknown = 1;
      end
    end
    if (unknown) begin
      clocks_go = 1;
      finish_run();
    end
    if (crc32_check_value() != 32'hCBF4_3926) begin
      fail("bench CRC-32 does not match the standard check value");
    end
    first_seed = seed;
    draw_run_settings();
    foreach (tests[k]) begin
      // A sequence stops at the first test that fails.
      if (k > 0) begin
        end_of_test();
        if (errors != 0) begin
          report_run();
        end
        next_test(first_seed + k);
      end
      test = tests[k];
      note($sformatf("test %s, seed %0d, core period %0.3f ns", test, seed, core_period));
      if (k == 0) begin
        test_go = 1;
      end else begin
        -> test_next;
      end
      @(test_finished);
    end
    finish_run();
  end

endmodule
