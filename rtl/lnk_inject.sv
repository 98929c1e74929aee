// Fabric injection: framing, admission against window room, and the new-packet flit stream.
module lnk_inject
  import lnk_pkg::*;
#(
  parameter int DESTS = 64,
  localparam int INDEX_W = $clog2(DESTS),
  localparam int SLOT_W  = $clog2(WINDOW_FLITS / DESTS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                enable,

  // FABRIC
  // The CRC field of an injected flit is overwritten, so it is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]        fab_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [DEST_W-1:0]   fab_in_chip,
  input  logic [LEN_W-1:0]    fab_in_len,
  input  logic                fab_in_valid,
  output logic                fab_in_ready,

  // TABLE INJECTION PORT
  output logic                inj_load,
  output logic [INDEX_W-1:0]  inj_dest,
  output logic [LEN_W-1:0]    inj_len,
  output logic                inj_grant,
  output logic                inj_offer,
  input  logic                inj_room,
  input  logic                inj_failed,
  input  logic                inj_need_offer,
  input  logic [SLOT_W-1:0]   inj_slot,
  input  logic [SEQ_W-1:0]    inj_seq,
  input  logic                inj_path,

  // NEW PACKET STREAM
  output logic                new_valid,
  output logic [1:0]          new_kind,
  output logic [221:0]        new_payload,
  output logic                new_last,
  output logic [INDEX_W-1:0]  new_dest,
  output logic [SLOT_W-1:0]   new_slot,
  output logic [SEQ_W-1:0]    new_seq,
  output logic [LEN_W-1:0]    new_len,
  output logic                new_path,
  input  logic                new_pop,

  output logic                evt_dropped
);

  localparam int FLITS    = 12;
  localparam int PACKETS  = 16;
  localparam int FLIT_AW  = $clog2(FLITS);
  localparam int PACKET_AW = $clog2(PACKETS);

  // INPUT REGISTER
  // The fabric inputs are captured without an enable; the valid flag qualifies them.
  logic                in_valid;
  logic [223:0]        in_flit;
  logic [DEST_W-1:0]   in_chip;
  logic [LEN_W-1:0]    in_len;
  logic                ready;

  assign fab_in_ready = ready && enable && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fab_in_valid && fab_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_flit <= fab_in_data[223:0];
    in_chip <= fab_in_chip;
    in_len  <= fab_in_len;
  end

  // FRAMING
  // After reset every flit is discarded until a head; afterwards the head's length frames the packet.
  // A head of an illegal length is taken alone, and the port stays out of frame until the next head.
  logic       expect_head;
  logic [3:0] body_left;
  logic       in_head;
  logic       in_bad_len;
  logic       push_flit;
  logic       push_packet;
  logic       in_drop;

  assign in_head     = in_valid && expect_head && (in_flit[KIND_LSB +: 2] == KIND_HEAD);
  assign in_bad_len  = (in_len < 4'd2) || (in_len > 4'd9);
  assign push_flit   = in_head || (in_valid && !expect_head);
  assign push_packet = in_head;
  assign in_drop     = in_bad_len || (int'(in_chip) >= DESTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_head <= 1'b1;
      body_left   <= '0;
    end else if (in_head) begin
      expect_head <= in_bad_len;
      body_left   <= in_bad_len ? 4'd0 : in_len - 4'd1;
    end else if (in_valid && !expect_head) begin
      expect_head <= (body_left == 4'd1);
      body_left   <= body_left - 4'd1;
    end
  end

  // FLIT QUEUE
  logic [221:0]       flit_data [FLITS];
  logic [FLIT_AW-1:0] flit_write;
  logic [FLIT_AW-1:0] flit_read;
  logic [FLIT_AW:0]   flit_count;
  logic               pop_flit;
  logic [FLIT_AW:0]   flit_count_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_write <= '0;
      flit_read  <= '0;
      flit_count <= '0;
      ready      <= 1'b0;
    end else begin
      if (push_flit) begin
        flit_write <= (flit_write == FLIT_AW'(FLITS - 1)) ? '0 : flit_write + 1'b1;
      end
      if (pop_flit) begin
        flit_read <= (flit_read == FLIT_AW'(FLITS - 1)) ? '0 : flit_read + 1'b1;
      end
      flit_count <= flit_count_next;
      // Every ready cycle is counted as an accepted flit, which keeps fab_in_valid off this path.
      ready      <= (flit_count_next + (FLIT_AW + 1)'(ready)) < (FLIT_AW + 1)'(FLITS);
    end
  end

  assign flit_count_next = flit_count + (FLIT_AW + 1)'(push_flit) - (FLIT_AW + 1)'(pop_flit);

  always_ff @(posedge clk) begin
    if (push_flit) begin
      flit_data[flit_write] <= in_flit[221:0];
    end
  end

  // PACKET QUEUE
  typedef struct packed {
    logic [INDEX_W-1:0] dest;
    logic [LEN_W-1:0]   len;
    logic               drop;
  } packet_t;

  packet_t              packet_data [PACKETS];
  packet_t              packet_in;
  logic [PACKET_AW-1:0] packet_write;
  logic [PACKET_AW-1:0] packet_read;
  logic [PACKET_AW:0]   packet_count;
  logic                 take_packet;

  assign packet_in.dest = INDEX_W'(in_chip);
  assign packet_in.len  = in_bad_len ? 4'd1 : in_len;
  assign packet_in.drop = in_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_write <= '0;
      packet_read  <= '0;
      packet_count <= '0;
    end else begin
      if (push_packet) begin
        packet_write <= packet_write + 1'b1;
      end
      if (take_packet) begin
        packet_read <= packet_read + 1'b1;
      end
      packet_count <= packet_count + (PACKET_AW + 1)'(push_packet) - (PACKET_AW + 1)'(take_packet);
    end
  end

  always_ff @(posedge clk) begin
    if (push_packet) begin
      packet_data[packet_write] <= packet_in;
    end
  end

  // CANDIDATE
  // The candidate is the oldest packet whose head is not yet sent; the table sees its select one cycle after
  // it is loaded and its room and flags one cycle later.
  logic               cand_valid;
  logic [INDEX_W-1:0] cand_dest;
  logic [LEN_W-1:0]   cand_len;
  logic               cand_drop;
  logic               cand_wait;
  logic               offer_done;
  logic               release_cand;
  logic               cand_whole;            // every flit of the candidate is queued
  packet_t            next_packet;

  assign next_packet = packet_data[packet_read];
  assign take_packet = (packet_count != '0) && (!cand_valid || release_cand);
  assign inj_load    = take_packet;
  assign inj_dest    = next_packet.dest;
  assign inj_len     = cand_len;

  // STREAM STATE
  logic               streaming;
  logic [3:0]         stream_left;
  logic [INDEX_W-1:0] stream_dest;
  logic [SLOT_W-1:0]  stream_slot;
  logic [3:0]         drop_left;
  logic               head_ready;
  logic               do_drop;
  logic               show_offer;
  logic               show_head;

  // A head goes out only with its whole packet queued, so a fabric stall never leaves a gap
  // inside a packet on the PHY port. A dropped packet may be longer than the queue and
  // drains as it comes.
  assign head_ready = cand_valid && !streaming && (drop_left == 4'd0)
                   && (cand_drop ? (flit_count != '0) : cand_whole);
  assign do_drop    = head_ready && (cand_drop || (!cand_wait && inj_failed));
  assign show_offer = head_ready && !do_drop && !cand_wait && inj_need_offer && !offer_done;
  assign show_head  = head_ready && !do_drop && !cand_wait && !show_offer && inj_room;

  assign new_valid   = show_offer || show_head || (streaming && (flit_count != '0));
  assign new_kind    = show_offer ? KIND_CTL : (streaming ? KIND_BODY : KIND_HEAD);
  assign new_payload = flit_data[flit_read];
  assign new_last    = streaming && (stream_left == 4'd1);
  assign new_dest    = streaming ? stream_dest : cand_dest;
  assign new_slot    = streaming ? stream_slot : inj_slot;
  assign new_seq     = inj_seq;
  assign new_len     = cand_len;
  assign new_path    = inj_path;

  assign inj_grant    = new_pop && !streaming && !show_offer;
  assign inj_offer    = new_pop && show_offer;
  assign release_cand = inj_grant || do_drop;
  assign pop_flit     = (new_pop && !show_offer) || do_drop || ((drop_left != 4'd0) && (flit_count != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid  <= 1'b0;
      cand_dest   <= '0;
      cand_len    <= '0;
      cand_drop   <= 1'b0;
      cand_wait   <= 1'b0;
      cand_whole  <= 1'b0;
      offer_done  <= 1'b0;
      streaming   <= 1'b0;
      stream_left <= '0;
      stream_dest <= '0;
      stream_slot <= '0;
      drop_left   <= '0;
      evt_dropped <= 1'b0;
    end else begin
      cand_wait   <= 1'b0;
      evt_dropped <= do_drop;
      cand_whole  <= flit_count_next >= (FLIT_AW + 1)'(take_packet ? next_packet.len : cand_len);

      if (take_packet) begin
        cand_valid <= 1'b1;
        cand_dest  <= next_packet.dest;
        cand_len   <= next_packet.len;
        cand_drop  <= next_packet.drop;
        cand_wait  <= 1'b1;
        offer_done <= 1'b0;
      end else if (release_cand) begin
        cand_valid <= 1'b0;
      end

      if (inj_offer) begin
        offer_done <= 1'b1;
      end

      if (inj_grant) begin
        streaming   <= 1'b1;
        stream_left <= cand_len - 4'd1;
        stream_dest <= cand_dest;
        stream_slot <= inj_slot + SLOT_W'(1);
      end else if (new_pop && streaming) begin
        streaming   <= (stream_left != 4'd1);
        stream_left <= stream_left - 4'd1;
        stream_slot <= stream_slot + SLOT_W'(1);
      end

      if (do_drop) begin
        drop_left <= cand_len - 4'd1;
      end else if ((drop_left != 4'd0) && (flit_count != '0)) begin
        drop_left <= drop_left - 4'd1;
      end
    end
  end

endmodule
