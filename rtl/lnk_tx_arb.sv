// Egress arbiter: control, resent and new packets, header fill, CRC and the PHY register.
module lnk_tx_arb
  import lnk_pkg::*;
#(
  parameter int DESTS = 64,
  localparam int INDEX_W = $clog2(DESTS),
  localparam int SLOT_W  = $clog2(WINDOW_FLITS / DESTS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic [DEST_W-1:0]     chip_id,
  input  logic [SESSION_W-1:0]  session,
  input  logic [TIME_W-1:0]     time_now,

  // CONTROL FLIT REQUESTS FROM RECEIVE
  input  logic                  ack_req_valid,
  input  ctl_t                  ack_req,
  output logic                  ack_req_ready,

  // RESEND QUEUE
  input  logic                  res_valid,
  input  logic [223:0]          res_flit,
  input  logic                  res_last,
  input  logic                  res_data,
  input  logic                  res_whole,
  input  logic                  res_flow,
  output logic                  res_pop,

  // NEW PACKETS FROM INJECTION
  input  logic                  new_valid,
  input  logic [1:0]            new_kind,          // head, body, or control for a sync offer
  input  logic [221:0]          new_payload,
  input  logic                  new_last,
  input  logic [INDEX_W-1:0]    new_dest,
  input  logic [SLOT_W-1:0]     new_slot,
  input  logic [SEQ_W-1:0]      new_seq,
  input  logic [LEN_W-1:0]      new_len,
  input  logic                  new_path,
  output logic                  new_pop,

  // NEW PACKET STILL ON ITS WAY INTO THE WINDOW
  output logic                  new_busy,
  output logic [INDEX_W-1:0]    new_busy_dest,

  // WINDOW WRITE FROM THE FIRST EGRESS REGISTER
  output logic                  wr_valid,
  output logic                  wr_head,
  output logic [INDEX_W-1:0]    wr_dest,
  output logic [SLOT_W-1:0]     wr_slot,
  output logic [223:0]          wr_flit,
  output logic [SEQ_W-1:0]      wr_seq,
  output logic [LEN_W-1:0]      wr_len,
  output logic [TIME_W-1:0]     wr_time,

  // DEADLINE ARMING, THE CYCLE AFTER A NEW HEAD IS TAKEN BY THE PHY
  output logic                  send_arm,
  output logic [INDEX_W-1:0]    send_dest,

  // PHY TRANSMIT
  output logic [255:0]          phy_tx_data,
  output logic                  phy_tx_valid,
  input  logic                  phy_tx_ready,

  // EVENTS
  output logic                  evt_packet,
  output logic                  evt_flit,
  output logic                  evt_resent_flit
);

  localparam int CREDITS = 4;
  localparam int SKID    = CREDITS - 1;
  localparam logic [31:0] CRC_ZERO = crc32_224('0);

  // CRC bit j is the parity of the flit bits selected by row j of the CRC matrix plus a constant, so each
  // bit is written as a balanced parity tree rather than the serial form of the reference function.
  function automatic logic [31:0][223:0] crc_rows();
    logic [31:0][223:0] rows;
    logic [31:0]        column;
    for (int k = 0; k < 224; k++) begin
      column = crc32_224(224'(1) << k) ^ CRC_ZERO;
      for (int j = 0; j < 32; j++) begin
        rows[j][k] = column[j];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][223:0] CRC_ROWS = crc_rows();

  // CONTROL REQUEST QUEUE
  ctl_t       ctl_queue [2];
  logic       ctl_write;
  logic       ctl_read;
  logic [1:0] ctl_count;
  logic       ctl_valid;
  logic       ctl_pop;

  assign ctl_valid = (ctl_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_write     <= 1'b0;
      ctl_read      <= 1'b0;
      ctl_count     <= '0;
      ack_req_ready <= 1'b0;
    end else begin
      if (ack_req_valid && ack_req_ready) begin
        ctl_write <= !ctl_write;
      end
      if (ctl_pop) begin
        ctl_read <= !ctl_read;
      end
      ctl_count     <= ctl_count + 2'(ack_req_valid && ack_req_ready) - 2'(ctl_pop);
      ack_req_ready <= (ctl_count + 2'(ack_req_valid && ack_req_ready) - 2'(ctl_pop)) < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_req_valid && ack_req_ready) begin
      ctl_queue[ctl_write] <= ack_req;
    end
  end

  // CLASS CHOICE
  typedef enum logic [1:0] {
    FREE,
    LOCK_RES,
    LOCK_NEW
  } lock_t;

  lock_t      lock;
  logic       can_issue;
  logic [3:0] res_wait;
  logic [3:0] new_wait;
  logic       take_ctl;
  logic       take_res;
  logic       take_new;

  // A resent packet starts only when it can stream to its end. A new flit taken in the previous cycle
  // is written to the window now and may refuse this cycle's resend read, so a start that relies on
  // reads still to come waits for that write.
  logic a_write;
  logic res_start;

  assign res_start = res_whole || (res_flow && !a_write);

  // Fixed priority control, resend, new; a class passed over eight times goes first at the next boundary.
  always_comb begin
    take_ctl = 1'b0;
    take_res = 1'b0;
    take_new = 1'b0;
    if (can_issue && enable) begin
      case (lock)
        LOCK_RES: take_res = res_valid;
        LOCK_NEW: take_new = new_valid;
        default: begin
          if (new_valid && new_wait[3]) begin
            take_new = 1'b1;
          end else if (res_start && res_wait[3]) begin
            take_res = 1'b1;
          end else if (ctl_valid) begin
            take_ctl = 1'b1;
          end else if (res_start) begin
            take_res = 1'b1;
          end else begin
            take_new = new_valid;
          end
        end
      endcase
    end
  end

  assign ctl_pop = take_ctl;
  assign res_pop = take_res;
  assign new_pop = take_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock     <= FREE;
      res_wait <= '0;
      new_wait <= '0;
    end else begin
      if (take_res) begin
        lock <= res_last ? FREE : LOCK_RES;
      end
      if (take_new) begin
        lock <= new_last ? FREE : LOCK_NEW;
      end
      if ((lock == FREE) && (take_ctl || take_res || take_new)) begin
        if (take_res) begin
          res_wait <= '0;
        end else if (res_start && !res_wait[3]) begin
          res_wait <= res_wait + 4'd1;
        end
        if (take_new) begin
          new_wait <= '0;
        end else if (new_valid && !new_wait[3]) begin
          new_wait <= new_wait + 4'd1;
        end
      end
    end
  end

  // FLIT BUILD
  logic [223:0] ctl_flit;
  logic [223:0] new_flit;
  ctl_t         ctl_head;

  assign ctl_head = ctl_queue[ctl_read];

  always_comb begin
    ctl_flit = '0;
    ctl_flit[KIND_LSB +: 2]                  = KIND_CTL;
    ctl_flit[DST_LSB +: DEST_W]              = ctl_head.peer;
    ctl_flit[SRC_LSB +: DEST_W]              = chip_id;
    ctl_flit[SEQ_LSB +: SEQ_W]               = ctl_head.seq;
    ctl_flit[PATH_BIT]                       = ctl_head.path;
    ctl_flit[CTYPE_LSB +: 3]                 = ctl_head.ctype;
    ctl_flit[CTL_SESSION_LSB +: SESSION_W]   = ctl_head.session;
  end

  always_comb begin
    new_flit = {new_kind, new_payload};
    if (new_kind == KIND_HEAD) begin
      new_flit[DST_LSB +: DEST_W]         = DEST_W'(new_dest);
      new_flit[SRC_LSB +: DEST_W]         = chip_id;
      new_flit[SEQ_LSB +: SEQ_W]          = new_seq;
      new_flit[LEN_LSB +: LEN_W]          = new_len;
      new_flit[PATH_BIT]                  = new_path;
      new_flit[SESSION_LSB +: SESSION_W]  = session;
    end else if (new_kind == KIND_CTL) begin
      new_flit = '0;
      new_flit[KIND_LSB +: 2]                = KIND_CTL;
      new_flit[DST_LSB +: DEST_W]            = DEST_W'(new_dest);
      new_flit[SRC_LSB +: DEST_W]            = chip_id;
      new_flit[SEQ_LSB +: SEQ_W]             = new_seq;
      new_flit[PATH_BIT]                     = new_path;
      new_flit[CTYPE_LSB +: 3]               = CTL_SYNC_OFFER;
      new_flit[CTL_SESSION_LSB +: SESSION_W] = session;
    end
  end

  // STAGE A: CHOSEN FLIT
  logic               a_valid;
  logic [223:0]       a_flit;
  logic               a_new_head;
  logic               a_resent;
  logic [INDEX_W-1:0] a_dest;
  logic [SLOT_W-1:0]  a_slot;
  logic [SEQ_W-1:0]   a_seq;
  logic [LEN_W-1:0]   a_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid    <= 1'b0;
      a_write    <= 1'b0;
      a_new_head <= 1'b0;
      a_resent   <= 1'b0;
    end else begin
      a_valid    <= take_ctl || take_res || take_new;
      a_write    <= take_new && (new_kind != KIND_CTL);
      a_new_head <= take_new && (new_kind == KIND_HEAD);
      a_resent   <= take_res && res_data;
    end
  end

  always_ff @(posedge clk) begin
    if (take_ctl) begin
      a_flit <= ctl_flit;
    end else if (take_res) begin
      a_flit <= res_flit;
    end else if (take_new) begin
      a_flit <= new_flit;
    end
    if (take_new) begin
      a_dest <= new_dest;
      a_slot <= new_slot;
      a_seq  <= new_seq;
      a_len  <= new_len;
    end
  end

  assign wr_valid = a_valid && a_write;
  assign wr_head  = a_new_head;
  assign wr_dest  = a_dest;
  assign wr_slot  = a_slot;
  assign wr_flit  = a_flit;
  assign wr_seq   = a_seq;
  assign wr_len   = a_len;
  assign wr_time  = time_now;

  // WINDOW WRITE INTERLOCK
  logic new_active;
  logic new_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_active    <= 1'b0;
      new_tail      <= 1'b0;
      new_busy_dest <= '0;
    end else begin
      new_tail <= take_new && new_last;
      if (take_new) begin
        new_active    <= !new_last;
        new_busy_dest <= new_dest;
      end
    end
  end

  assign new_busy = new_active || new_tail;

  // STAGE E: CRC HALVES
  // The CRC is affine in the flit, so the parities of the two halves are registered and combined next cycle.
  logic               e_valid;
  logic [223:0]       e_flit;
  logic [31:0]        e_crc_low;
  logic [31:0]        e_crc_high;
  logic               e_new_head;
  logic               e_resent;
  logic [INDEX_W-1:0] e_dest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid    <= 1'b0;
      e_new_head <= 1'b0;
      e_resent   <= 1'b0;
    end else begin
      e_valid    <= a_valid;
      e_new_head <= a_new_head;
      e_resent   <= a_resent;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      e_flit <= a_flit;
      e_dest <= a_dest;
      for (int j = 0; j < 32; j++) begin
        e_crc_low[j]  <= ^(a_flit[111:0] & CRC_ROWS[j][111:0]);
        e_crc_high[j] <= ^(a_flit[223:112] & CRC_ROWS[j][223:112]);
      end
    end
  end

  typedef struct packed {
    logic [255:0]       flit;
    logic               new_head;
    logic               resent;
    logic [INDEX_W-1:0] dest;
  } out_t;

  out_t e_out;

  assign e_out.flit     = {e_crc_low ^ e_crc_high ^ CRC_ZERO, e_flit};
  assign e_out.new_head = e_new_head;
  assign e_out.resent   = e_resent;
  assign e_out.dest     = e_dest;

  // OUTPUT REGISTER AND SKID QUEUE
  // Issue runs on registered credits so that phy_tx_ready only reaches the output registers.
  out_t       out_reg;
  logic       out_valid;
  out_t       skid [SKID];
  logic [1:0] skid_read;
  logic [1:0] skid_write;
  logic [1:0] skid_count;
  logic [2:0] credit_count;
  logic       pop;
  logic       out_free;
  logic       load_skid;
  logic       load_stage;
  logic       push_skid;

  assign phy_tx_data  = out_reg.flit;
  assign phy_tx_valid = out_valid && enable && rst_n;
  assign pop          = out_valid && enable && phy_tx_ready;
  assign out_free     = !out_valid || pop;
  assign load_skid    = out_free && (skid_count != 2'd0);
  assign load_stage   = out_free && (skid_count == 2'd0) && e_valid;
  assign push_skid    = e_valid && !load_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      skid_read    <= '0;
      skid_write   <= '0;
      skid_count   <= '0;
      credit_count <= '0;
      can_issue    <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= load_skid || load_stage;
      end
      if (load_skid) begin
        skid_read <= (skid_read == 2'(SKID - 1)) ? 2'd0 : skid_read + 2'd1;
      end
      if (push_skid) begin
        skid_write <= (skid_write == 2'(SKID - 1)) ? 2'd0 : skid_write + 2'd1;
      end
      skid_count   <= skid_count + 2'(push_skid) - 2'(load_skid);
      credit_count <= credit_count + 3'(take_ctl || take_res || take_new) - 3'(pop);
      can_issue    <= (credit_count + 3'(take_ctl || take_res || take_new) - 3'(pop)) < 3'(CREDITS);
    end
  end

  always_ff @(posedge clk) begin
    if (load_skid) begin
      out_reg <= skid[skid_read];
    end else if (load_stage) begin
      out_reg <= e_out;
    end
    if (push_skid) begin
      skid[skid_write] <= e_out;
    end
  end

  // HANDSHAKE EVENTS AND ARMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_arm        <= 1'b0;
      send_dest       <= '0;
      evt_packet      <= 1'b0;
      evt_flit        <= 1'b0;
      evt_resent_flit <= 1'b0;
    end else begin
      send_arm        <= pop && out_reg.new_head;
      send_dest       <= out_reg.dest;
      evt_packet      <= pop && out_reg.new_head;
      evt_flit        <= pop;
      evt_resent_flit <= pop && out_reg.resent;
    end
  end

endmodule
