package lnk_tb_pkg;

  // LINK CONSTANTS
  localparam int          CHIPS    = 32;                // destinations the port tracks (DESTS)
  localparam int          ID_SPACE = 64;                // chip IDs on the link
  localparam int          MAX_PKTS = 4096;              // packets per chip and direction in one run
  localparam int          WINDOW   = 2048 / CHIPS;      // flits per destination
  localparam logic [63:0] AM_WORD  = 64'h4C4E_4B5F_414D_A55A;

  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_HEAD = 2'd1;
  localparam logic [1:0] KIND_BODY = 2'd2;
  localparam logic [1:0] KIND_CTL  = 2'd3;

  localparam logic [2:0] CT_ACK    = 3'd0;
  localparam logic [2:0] CT_BUSY   = 3'd1;
  localparam logic [2:0] CT_REQ    = 3'd2;
  localparam logic [2:0] CT_OFFER  = 3'd3;
  localparam logic [2:0] CT_ACCEPT = 3'd4;

  // REGISTER MAP
  localparam logic [11:0] R_ID          = 12'h000;
  localparam logic [11:0] R_CTRL        = 12'h004;
  localparam logic [11:0] R_CHIP_ID     = 12'h008;
  localparam logic [11:0] R_TIMEOUT     = 12'h00C;
  localparam logic [11:0] R_PRESCALE    = 12'h010;
  localparam logic [11:0] R_RETRY_LIMIT = 12'h014;
  localparam logic [11:0] R_AM_INTERVAL = 12'h018;
  localparam logic [11:0] R_ACK_CFG     = 12'h01C;
  localparam logic [11:0] R_PATH_INIT_LO = 12'h020;
  localparam logic [11:0] R_PATH_INIT_HI = 12'h024;
  localparam logic [11:0] R_PATH_CLEAR  = 12'h028;
  localparam logic [11:0] R_RESYNC      = 12'h02C;
  localparam logic [11:0] R_STATUS      = 12'h030;
  localparam logic [11:0] R_FAILED_LO   = 12'h040;
  localparam logic [11:0] R_FAILED_HI   = 12'h044;
  localparam logic [11:0] R_TX_PACKETS  = 12'h100;
  localparam logic [11:0] R_TX_FLITS    = 12'h104;
  localparam logic [11:0] R_TX_RESENT_FLITS = 12'h108;
  localparam logic [11:0] R_TX_TIMEOUTS = 12'h10C;
  localparam logic [11:0] R_TX_PATH_FAILS = 12'h110;
  localparam logic [11:0] R_TX_DEST_FAILS = 12'h114;
  localparam logic [11:0] R_TX_DISCARDED_FLITS = 12'h118;
  localparam logic [11:0] R_TX_DROPPED_PACKETS = 12'h11C;
  localparam logic [11:0] R_RX_PACKETS  = 12'h120;
  localparam logic [11:0] R_RX_CRC_ERRORS = 12'h124;
  localparam logic [11:0] R_RX_DUPLICATES = 12'h128;
  localparam logic [11:0] R_RX_FAR_AHEAD = 12'h12C;
  localparam logic [11:0] R_RX_BUSY_DROPS = 12'h130;
  localparam logic [11:0] R_RX_SESSION_DROPS = 12'h134;
  localparam logic [11:0] R_ACKS_SENT   = 12'h138;
  localparam logic [11:0] R_CTL_RECEIVED = 12'h13C;
  localparam int          COUNTERS      = 16;

  localparam logic [31:0] ID_VALUE = 32'h4C4E_4B01;

  // MINIMUM RESET LENGTHS IN NS
  localparam real CORE_RESET_NS = 30.0;
  localparam real RX_RESET_NS   = 3.01;
  localparam real APB_RESET_NS  = 30.0;

  // RUN STATE
  // Loops over chips use this variable rather than the constant, so the compiler keeps them as loops.
  int    chip_count  = CHIPS;
  int    crc_bytes   = 28;
  int    errors      = 0;
  longint core_cycle = 0;                              // core_clk edges since the clocks started
  string first_error = "";
  int    verbose     = 0;
  longint unsigned rng_state = 64'h1234_5678_9ABC_DEF1;
  longint unsigned run_salt  = 64'h0;

  // SCOREBOARD, FABRIC TO FAR CHIPS
  // State bits per packet: 1 delivered, 2 may be lost, 4 may be delivered once more, 8 delivered again.
  int         out_count [CHIPS];                        // packets injected per destination
  byte        out_len   [CHIPS][MAX_PKTS];
  byte        out_state [CHIPS][MAX_PKTS];
  int         out_last  [CHIPS];                        // last delivered index, for the order check
  int         out_delivered = 0;
  int         far_acked_flits [CHIPS];              // flits freed by acks that far chips put on the lanes
  int         out_injected_flits = 0;

  // SCOREBOARD, FAR CHIPS TO FABRIC
  int         in_count  [CHIPS];
  byte        in_len    [CHIPS][MAX_PKTS];
  byte        in_state  [CHIPS][MAX_PKTS];
  logic [11:0] in_seq   [CHIPS][MAX_PKTS];
  logic [2:0] in_session [CHIPS][MAX_PKTS];
  bit         in_acked  [CHIPS][MAX_PKTS];
  int         in_last   [CHIPS];
  int         in_delivered = 0;
  int         in_delivered_flits = 0;
  bit         strict_order = 1'b1;
  bit         in_order_free [CHIPS];                    // sources whose packets may arrive out of order

  // LOGGING
  function automatic void fail(string msg);
    errors++;
    if (first_error == "") begin
      first_error = msg;
    end
    if (errors <= 40) begin
      $display("[%0t] cycle %0d ERROR: %s", $time, core_cycle, msg);
    end
  endfunction

  function automatic void note(string msg);
    $display("[%0t] %s", $time, msg);
  endfunction

  // PSEUDO-RANDOM NUMBERS
  // The bench keeps its own generator, so a run repeats whatever seed $urandom is given.
  function automatic void seed_random(int unsigned seed);
    rng_state = {32'h9E37_79B9, seed} ^ 64'h5851_F42D_4C95_7F2D;
    if (rng_state == 64'd0) begin
      rng_state = 64'd1;
    end
    run_salt = mix64({32'hC2B2_AE35, seed});
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int rnd_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int per_mille);
    return (rnd() % 1000) < per_mille;
  endfunction

  // CRC-32
  // Bytewise reflected form, written apart from the RTL's bitwise one.
  function automatic logic [31:0] crc32_224(logic [223:0] data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int b = 0; b < crc_bytes; b++) begin
      crc = crc ^ {24'd0, data[8*b +: 8]};
      for (int k = 0; k < 8; k++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] crc32_check_value();
    logic [223:0] text;
    logic [31:0]  crc;
    text = '0;
    text[71:0] = 72'h39_38_37_36_35_34_33_32_31;
    crc = 32'hFFFF_FFFF;
    for (int b = 0; b < 9; b++) begin
      crc = crc ^ {24'd0, text[8*b +: 8]};
      for (int k = 0; k < 8; k++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  function automatic logic [255:0] seal(logic [223:0] body);
    return {crc32_224(body), body};
  endfunction

  function automatic bit crc_good(logic [255:0] flit);
    return flit[255:224] == crc32_224(flit[223:0]);
  endfunction

  // FLIT BUILDERS
  function automatic logic [255:0] head_flit(int dst, int src, logic [11:0] seq, int len, bit path,
                                             logic [2:0] session, logic [189:0] payload);
    logic [223:0] body;
    body = {KIND_HEAD, 6'(dst), 6'(src), seq, 4'(len), path, session, payload};
    return seal(body);
  endfunction

  function automatic logic [255:0] body_flit(logic [221:0] payload);
    return seal({KIND_BODY, payload});
  endfunction

  function automatic logic [255:0] ctl_flit(int dst, int src, logic [2:0] ctype, logic [11:0] seq,
                                            bit path, logic [2:0] session);
    logic [223:0] body;
    body = '0;
    body[223:222] = KIND_CTL;
    body[221:216] = 6'(dst);
    body[215:210] = 6'(src);
    body[209:198] = seq;
    body[193]     = path;
    body[192:190] = ctype;
    body[189:187] = session;
    return seal(body);
  endfunction

  // PACKET CONTENTS
  // Payloads are a hash of direction, chip, index and flit, so no copy is kept.
  // The head carries chip, index and length for the receiving checker.
  function automatic logic [255:0] hash_word(int direction, int chip, int index, int flit);
    logic [63:0] key;
    logic [255:0] word;
    key = run_salt ^ {8'(direction), 8'(chip), 16'(index), 32'(flit)};
    for (int w = 0; w < 4; w++) begin
      key = mix64(key + 64'(w));
      word[64*w +: 64] = key;
    end
    return word;
  endfunction

  function automatic logic [189:0] head_payload(int direction, int chip, int index, int len);
    logic [255:0] word;
    word = hash_word(direction, chip, index, 0);
    return {6'(chip), 16'(index), 4'(len), 4'(direction == 0 ? 4'hA : 4'h5), word[159:0]};
  endfunction

  function automatic logic [221:0] body_payload(int direction, int chip, int index, int flit);
    logic [255:0] word;
    word = hash_word(direction, chip, index, flit);
    return word[221:0];
  endfunction

  function automatic int kind_of(logic [255:0] flit);
    return int'(flit[223:222]);
  endfunction

  function automatic string ctype_name(logic [2:0] ctype);
    case (ctype)
      CT_ACK:    return "ACK";
      CT_BUSY:   return "BUSY";
      CT_REQ:    return "SYNC_REQ";
      CT_OFFER:  return "SYNC_OFFER";
      CT_ACCEPT: return "SYNC_ACCEPT";
      default:   return "reserved";
    endcase
  endfunction

  function automatic int seq_diff(logic [11:0] a, logic [11:0] b);
    logic [11:0] d;
    d = a - b;
    return int'(d);
  endfunction

  // SCOREBOARD HELPERS
  function automatic void clear_scoreboards();
    for (int c = 0; c < chip_count; c++) begin
      out_count[c] = 0;
      out_last[c]  = -1;
      far_acked_flits[c] = 0;
      in_count[c]  = 0;
      in_last[c]   = -1;
      in_order_free[c] = 1'b0;
      for (int k = 0; k < MAX_PKTS; k++) begin
        out_len[c][k]    = 0;
        out_state[c][k]  = 0;
        in_len[c][k]     = 0;
        in_state[c][k]   = 0;
        in_seq[c][k]     = '0;
        in_session[c][k] = '0;
        in_acked[c][k]   = 1'b0;
      end
    end
  endfunction

endpackage
