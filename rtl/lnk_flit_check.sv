// Flit check: CRC-32, kind decode, destination filter and packet framing.
module lnk_flit_check #(
  parameter int DESTS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 active,         // enabled and the bitmap clear is done
  input  logic [5:0]           chip_id,
  input  logic                 link_up,
  input  logic                 flit_valid,
  input  logic [255:0]         flit,
  input  logic                 flit_tag,
  input  logic                 flit_alt_valid, // the flit under the deskew's other grouping
  input  logic [255:0]         flit_alt,

  // packet events
  output logic                 ev_abort,       // drops the open packet, before this event
  output logic                 ev_head,
  output logic                 ev_body,
  output logic                 ev_last,
  output logic                 ev_offer,
  output logic [5:0]           ev_src,
  output logic [11:0]          ev_seq,
  output logic [3:0]           ev_len,
  output logic                 ev_path,
  output logic [2:0]           ev_session,
  output logic [255:0]         ev_flit,
  output logic                 ev_foreign,     // head or control flit from a chip at or above DESTS

  // control flits for the transmit side
  output logic                 ctl_valid,
  output lnk_pkg::ctl_t        ctl,

  output logic                 crc_error,
  output logic                 ctl_received,

  // For the deskew's content check, enabled or not: a flit that passed its CRC under one grouping
  // only, and whether that was the grouping of flit
  output logic                 check_valid,
  output logic                 check_good,
  output logic                 check_tag
);

  import lnk_pkg::crc32_224;
  import lnk_pkg::CRC_LSB;
  import lnk_pkg::KIND_LSB;
  import lnk_pkg::KIND_HEAD;
  import lnk_pkg::KIND_BODY;
  import lnk_pkg::KIND_CTL;
  import lnk_pkg::CTL_SYNC_ACCEPT;
  import lnk_pkg::CTL_SYNC_OFFER;
  import lnk_pkg::DST_LSB;
  import lnk_pkg::SRC_LSB;
  import lnk_pkg::SEQ_LSB;
  import lnk_pkg::LEN_LSB;
  import lnk_pkg::PATH_BIT;
  import lnk_pkg::SESSION_LSB;
  import lnk_pkg::CTYPE_LSB;
  import lnk_pkg::CTL_SESSION_LSB;

  // CRC MATRIX
  typedef logic [31:0][223:0] crc_matrix_t;

  function automatic crc_matrix_t crc_matrix();
    crc_matrix_t matrix;
    logic [31:0] base_crc;
    logic [31:0] column;
    base_crc = crc32_224('0);
    for (int i = 0; i < 224; i++) begin
      column = crc32_224(224'(1) << i) ^ base_crc;
      for (int j = 0; j < 32; j++) begin
        matrix[j][i] = column[j];
      end
    end
    return matrix;
  endfunction

  localparam crc_matrix_t CRC_MATRIX = crc_matrix();
  localparam logic [31:0] CRC_ZERO   = crc32_224('0);

  // STAGE 1 SYNDROME
  // The syndrome is kept as four partial sums so that the XOR trees fit the cycle.
  function automatic logic [31:0] syndrome_part(logic [255:0] word, int p);
    logic [31:0] sum;
    for (int j = 0; j < 32; j++) begin
      sum[j] = ^(word[56*p +: 56] & CRC_MATRIX[j][56*p +: 56]);
      if (p == 0) begin
        sum[j] = sum[j] ^ CRC_ZERO[j];
      end
      if (p == 3) begin
        sum[j] = sum[j] ^ word[CRC_LSB + j];
      end
    end
    return sum;
  endfunction

  logic         s1_valid;
  logic [255:0] s1_flit;
  logic         s1_tag;
  logic [31:0]  s1_part [4];
  logic [31:0]  part [4];
  logic         s1_alt_valid;
  logic [255:0] s1_alt;
  logic [31:0]  s1_alt_part [4];
  logic [31:0]  alt_part [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      part[p]     = syndrome_part(flit, p);
      alt_part[p] = syndrome_part(flit_alt, p);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid     <= 1'b0;
      s1_alt_valid <= 1'b0;
    end else begin
      s1_valid     <= flit_valid;
      s1_alt_valid <= flit_alt_valid;
    end
    s1_flit      <= flit;
    s1_tag       <= flit_tag;
    s1_part      <= part;
    s1_alt       <= flit_alt;
    s1_alt_part  <= alt_part;
  end

  // A flit that fails under the deskew's grouping and passes under the other one goes on as the
  // other grouping has it.
  logic s1_good;
  logic s1_alt_good;
  logic s1_use_alt;

  assign s1_good     = ((s1_part[0] ^ s1_part[1] ^ s1_part[2] ^ s1_part[3]) == 32'd0);
  assign s1_alt_good = s1_alt_valid &&
                       ((s1_alt_part[0] ^ s1_alt_part[1] ^ s1_alt_part[2] ^ s1_alt_part[3]) == 32'd0);
  assign s1_use_alt  = !s1_good && s1_alt_good;

  // STAGE 2 CLASSIFY
  logic         s2_valid;
  logic [255:0] s2_flit;
  logic         s2_tag;
  logic         s2_good;
  logic         s2_ours;
  logic         s2_len_ok;
  logic         s2_known;
  logic         s2_settled;
  logic         s2_flit_good;
  logic [255:0] s1_pick;
  logic [3:0]   s1_len;

  assign s1_pick = s1_use_alt ? s1_alt : s1_flit;
  assign s1_len  = s1_pick[LEN_LSB +: 4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_flit      <= s1_pick;
    s2_tag       <= s1_tag;
    s2_good      <= s1_good || s1_use_alt;
    s2_settled   <= s1_alt_valid && (s1_good != s1_alt_good);
    s2_flit_good <= s1_good;
    s2_ours      <= (s1_pick[DST_LSB +: 6] == chip_id);
    s2_len_ok    <= (s1_len >= 4'd2) && (s1_len <= 4'd9);
    s2_known     <= (int'(s1_pick[SRC_LSB +: 6]) < DESTS);
  end

  // CHECK RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= s2_valid && s2_settled;
    end
    check_good <= s2_flit_good;
    check_tag  <= s2_tag;
  end

  // STAGE 3 FRAMING
  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_OURS,
    FRAME_SKIP
  } frame_t;

  frame_t     frame;
  frame_t     frame_next;
  logic [3:0] remaining;
  logic [3:0] remaining_next;
  logic [1:0] kind;
  logic       take;
  logic       is_head;
  logic       is_body;
  logic       is_ctl;
  logic       abort_next;
  logic       head_next;
  logic       body_next;
  logic       last_next;
  logic       offer_next;
  logic       ctl_next;
  logic       crc_error_next;
  logic       foreign_next;
  logic [2:0] ctype;

  assign kind    = s2_flit[KIND_LSB +: 2];
  assign take    = s2_valid && active;
  assign is_head = take && s2_good && (kind == KIND_HEAD);
  assign is_body = take && s2_good && (kind == KIND_BODY);
  assign is_ctl  = take && s2_good && (kind == KIND_CTL);
  assign ctype   = s2_flit[CTYPE_LSB +: 3];

  always_comb begin
    frame_next     = frame;
    remaining_next = remaining;
    abort_next     = 1'b0;
    head_next      = 1'b0;
    body_next      = 1'b0;
    last_next      = 1'b0;
    offer_next     = 1'b0;
    ctl_next       = 1'b0;
    crc_error_next = take && !s2_good;
    foreign_next   = 1'b0;

    if (!active || (!link_up && !s2_valid)) begin
      abort_next = (frame == FRAME_OURS);
      frame_next = FRAME_IDLE;
    end else if (take && !s2_good) begin
      abort_next = (frame == FRAME_OURS);
      frame_next = FRAME_IDLE;
    end else if (is_head) begin
      abort_next     = (frame == FRAME_OURS);
      remaining_next = s2_flit[LEN_LSB +: 4] - 4'd1;
      if (!s2_len_ok) begin
        frame_next = FRAME_IDLE;
      end else if (s2_ours && s2_known) begin
        frame_next = FRAME_OURS;
        head_next  = 1'b1;
      end else begin
        frame_next   = FRAME_SKIP;
        foreign_next = s2_ours;
      end
    end else if (is_body) begin
      if (frame != FRAME_IDLE) begin
        remaining_next = remaining - 4'd1;
        body_next      = (frame == FRAME_OURS);
        last_next      = (frame == FRAME_OURS) && (remaining == 4'd1);
        if (remaining == 4'd1) begin
          frame_next = FRAME_IDLE;
        end
      end
    end else if (is_ctl) begin
      // Control flits only go between packets, so one inside a packet breaks its framing
      abort_next = (frame == FRAME_OURS);
      frame_next = FRAME_IDLE;
      if (s2_ours && s2_known) begin
        ctl_next   = (ctype <= CTL_SYNC_ACCEPT);
        offer_next = (ctype == CTL_SYNC_OFFER);
      end
      foreign_next = s2_ours && !s2_known;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame        <= FRAME_IDLE;
      remaining    <= 4'd0;
      ev_abort     <= 1'b0;
      ev_head      <= 1'b0;
      ev_body      <= 1'b0;
      ev_last      <= 1'b0;
      ev_offer     <= 1'b0;
      ev_foreign   <= 1'b0;
      ctl_valid    <= 1'b0;
      crc_error    <= 1'b0;
      ctl_received <= 1'b0;
    end else begin
      frame        <= frame_next;
      remaining    <= remaining_next;
      ev_abort     <= abort_next;
      ev_head      <= head_next;
      ev_body      <= body_next;
      ev_last      <= last_next;
      ev_offer     <= offer_next;
      ev_foreign   <= foreign_next;
      ctl_valid    <= ctl_next;
      crc_error    <= crc_error_next;
      ctl_received <= is_ctl && s2_ours;
    end
  end

  // EVENT FIELDS
  // Body flits carry no header, so they are tagged with the fields of their head.
  always_ff @(posedge clk) begin
    ev_flit <= s2_flit;
    if ((is_head || is_ctl) && s2_known) begin
      ev_src     <= s2_flit[SRC_LSB +: 6];
      ev_seq     <= s2_flit[SEQ_LSB +: 12];
      ev_len     <= s2_flit[LEN_LSB +: 4];
      ev_path    <= s2_flit[PATH_BIT];
      ev_session <= is_ctl ? s2_flit[CTL_SESSION_LSB +: 3] : s2_flit[SESSION_LSB +: 3];
    end
    ctl.peer    <= s2_flit[SRC_LSB +: 6];
    ctl.ctype   <= ctype;
    ctl.seq     <= s2_flit[SEQ_LSB +: 12];
    ctl.path    <= s2_flit[PATH_BIT];
    ctl.session <= s2_flit[CTL_SESSION_LSB +: 3];
  end

endmodule
