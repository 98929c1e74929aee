// Go-back-N resend of one destination window, with its sync offer and path decision.
module lnk_resend
  import lnk_pkg::*;
#(
  parameter int DESTS = 64,
  localparam int INDEX_W = $clog2(DESTS),
  localparam int SLOT_W  = $clog2(WINDOW_FLITS / DESTS),
  localparam int PTR_W   = SLOT_W + 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [SESSION_W-1:0]  session,
  input  logic [DEST_W-1:0]     chip_id,
  input  logic [3:0]            retry_limit,

  // PICK FROM THE TIMER SCAN
  input  logic                  pick_valid,
  input  logic [INDEX_W-1:0]    pick_dest,
  output logic                  ready,

  // TABLE READ THROUGH THE TIMER PORT, ONE CYCLE OLD
  input  logic [PTR_W-1:0]      rd_head,
  input  logic [PTR_W-1:0]      rd_tail,
  input  logic [SEQ_W-1:0]      rd_head_seq,
  input  logic                  rd_path,
  input  logic [3:0]            rd_retries,
  input  logic                  rd_progress,
  input  logic                  rd_synced,
  input  logic                  rd_offer_due,

  // TABLE UPDATES THROUGH THE TIMER PORT
  output logic                  tmr_advance,
  output logic [PTR_W-1:0]      tmr_slot,
  output logic                  tmr_done,

  // DISCARD OF A FAILED WINDOW, APPLIED BY RELEASE
  output logic                  discard_valid,
  output logic [INDEX_W-1:0]    discard_dest,

  // NEW PACKET IN FLIGHT TO THE WINDOW
  input  logic                  new_busy,
  input  logic [INDEX_W-1:0]    new_busy_dest,

  // WINDOW READ
  output logic                  win_rd_valid,
  output logic [INDEX_W-1:0]    win_rd_dest,
  output logic [SLOT_W-1:0]     win_rd_slot,
  input  logic                  win_rd_grant,
  input  logic                  win_rd_data_valid,
  input  logic [223:0]          win_rd_data,

  // FLITS TO THE ARBITER
  output logic                  res_valid,
  output logic [223:0]          res_flit,
  output logic                  res_last,
  output logic                  res_data,          // a resent data flit, not an offer
  output logic                  res_whole,         // the first packet is queued to its last flit, or the queue is full
  output logic                  res_flow,          // reads already under way keep the first packet gapless
  input  logic                  res_pop,

  // EVENTS
  output logic                  evt_timeout,
  output logic                  evt_path_fail,
  output logic                  evt_dest_fail
);

  localparam int DEPTH = 4;

  typedef enum logic [1:0] {
    IDLE,
    EVAL,
    OFFER,
    READ
  } state_t;

  state_t             state;
  logic [INDEX_W-1:0] dest;
  logic               path;
  logic [SEQ_W-1:0]   start_seq;
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   return_ptr;
  logic [PTR_W-1:0]   end_ptr;
  logic [1:0]         in_flight;
  logic [2:0]         count;
  logic [3:0]         remaining;
  logic               keep;

  // PICK DECISION, SAME RULES AS THE TABLE ENTRY
  logic       empty;
  logic       spurious;
  logic [3:0] retries_base;
  logic [3:0] retries_next;
  logic       give_up;
  logic       toggle;
  logic       need_offer;

  assign empty        = (rd_head == rd_tail);
  assign spurious     = !rd_offer_due && rd_synced && empty;
  assign retries_base = rd_progress ? 4'd0 : rd_retries;
  assign retries_next = (retries_base == 4'hF) ? 4'hF : retries_base + 4'd1;
  assign give_up      = !rd_offer_due && !spurious && (retries_base >= retry_limit);
  assign toggle       = !rd_offer_due && !spurious && !rd_progress;
  assign need_offer   = rd_offer_due || !rd_synced;

  // READ ISSUE
  logic space;
  logic blocked;
  logic issue;

  assign space        = (3'(count) + 3'(in_flight)) < 3'(DEPTH);
  assign blocked      = new_busy && (new_busy_dest == dest);
  assign win_rd_valid = (state == READ) && (read_ptr != end_ptr) && space && !blocked;
  assign win_rd_dest  = dest;
  assign win_rd_slot  = read_ptr[SLOT_W-1:0];
  assign issue        = win_rd_valid && win_rd_grant;

  // RETURN CHECK
  // A returning head whose sequence is behind the acknowledged head was freed meanwhile, so its packet is skipped.
  logic [1:0]       return_kind;
  logic [SEQ_W-1:0] return_seq;
  logic [LEN_W-1:0] return_len;
  logic [SEQ_W-1:0] behind;
  logic             return_head;
  logic             push_data;
  logic             push_last;
  logic [223:0]     patched;

  assign return_kind = win_rd_data[KIND_LSB +: 2];
  assign return_seq  = win_rd_data[SEQ_LSB +: SEQ_W];
  assign return_len  = win_rd_data[LEN_LSB +: LEN_W];
  assign behind      = return_seq - rd_head_seq;
  assign return_head = win_rd_data_valid && (return_kind == KIND_HEAD);

  always_comb begin
    patched = win_rd_data;
    if (return_kind == KIND_HEAD) begin
      patched[PATH_BIT] = path;
    end
  end

  always_comb begin
    push_data = 1'b0;
    push_last = 1'b0;
    if (return_head) begin
      push_data = !behind[SEQ_W-1] && (return_len >= 4'd2);
    end else if (win_rd_data_valid) begin
      push_data = keep && (remaining != 4'd0);
      push_last = (remaining == 4'd1);
    end
  end

  // OFFER FLIT
  logic [223:0] offer_flit;
  logic         push_offer;

  always_comb begin
    offer_flit = '0;
    offer_flit[KIND_LSB +: 2]              = KIND_CTL;
    offer_flit[DST_LSB +: DEST_W]          = DEST_W'(dest);
    offer_flit[SRC_LSB +: DEST_W]          = chip_id;
    offer_flit[SEQ_LSB +: SEQ_W]           = start_seq;
    offer_flit[PATH_BIT]                   = path;
    offer_flit[CTYPE_LSB +: 3]             = CTL_SYNC_OFFER;
    offer_flit[CTL_SESSION_LSB +: SESSION_W] = session;
  end

  assign push_offer = (state == OFFER) && space;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      ready         <= 1'b0;
      dest          <= '0;
      path          <= 1'b0;
      start_seq     <= '0;
      read_ptr      <= '0;
      return_ptr    <= '0;
      end_ptr       <= '0;
      in_flight     <= '0;
      remaining     <= '0;
      keep          <= 1'b0;
      tmr_advance   <= 1'b0;
      tmr_slot      <= '0;
      tmr_done      <= 1'b0;
      discard_valid <= 1'b0;
      discard_dest  <= '0;
      evt_timeout   <= 1'b0;
      evt_path_fail <= 1'b0;
      evt_dest_fail <= 1'b0;
    end else begin
      tmr_advance   <= 1'b0;
      tmr_done      <= 1'b0;
      discard_valid <= 1'b0;
      evt_timeout   <= 1'b0;
      evt_path_fail <= 1'b0;
      evt_dest_fail <= 1'b0;
      in_flight     <= in_flight + 2'(issue) - 2'(win_rd_data_valid);

      if (issue) begin
        read_ptr <= read_ptr + PTR_W'(1);
      end

      // returning flits
      if (win_rd_data_valid) begin
        return_ptr <= return_ptr + PTR_W'(1);
        if (return_head) begin
          keep        <= push_data;
          remaining   <= (return_len >= 4'd2) ? return_len - 4'd1 : 4'd0;
          tmr_advance <= 1'b1;
          tmr_slot    <= return_ptr;
        end else if (remaining != 4'd0) begin
          remaining <= remaining - 4'd1;
        end
      end

      case (state)
        IDLE: begin
          ready <= !pick_valid;
          if (pick_valid) begin
            dest  <= pick_dest;
            state <= EVAL;
          end
        end

        EVAL: begin
          evt_timeout   <= !rd_offer_due && !spurious;
          evt_path_fail <= toggle;
          evt_dest_fail <= give_up;
          path          <= toggle ? !rd_path : rd_path;
          start_seq     <= rd_head_seq;
          read_ptr      <= rd_head;
          return_ptr    <= rd_head;
          end_ptr       <= rd_tail;
          remaining     <= '0;
          if (spurious) begin
            state <= IDLE;
            ready <= 1'b1;
          end else if (give_up) begin
            discard_valid <= 1'b1;
            discard_dest  <= dest;
            state         <= IDLE;
            ready         <= 1'b1;
          end else if (need_offer) begin
            state <= OFFER;
          end else begin
            state <= READ;
          end
        end

        OFFER: begin
          if (space) begin
            state <= READ;
          end
        end

        READ: begin
          // Finish once every slot is read and returned; the done update comes after the last advance.
          if ((read_ptr == end_ptr) && (in_flight == 2'd0) && !win_rd_data_valid && !tmr_advance) begin
            tmr_done <= 1'b1;
            state    <= IDLE;
            ready    <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // FLIT QUEUE
  logic [223:0]       queue_flit [DEPTH];
  logic [DEPTH-1:0]   queue_last;
  logic [DEPTH-1:0]   queue_data;
  logic [1:0]         write_index;
  logic [1:0]         read_index;
  logic               push;
  logic [2:0]         last_count;

  assign push = push_offer || push_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      last_count  <= '0;
      queue_last  <= '0;
      queue_data  <= '0;
    end else begin
      if (push) begin
        write_index             <= write_index + 2'd1;
        queue_last[write_index] <= push_offer || push_last;
        queue_data[write_index] <= !push_offer;
      end
      if (res_pop) begin
        read_index <= read_index + 2'd1;
      end
      count      <= count + 3'(push) - 3'(res_pop);
      last_count <= last_count + 3'(push && (push_offer || push_last)) - 3'(res_pop && queue_last[read_index]);
    end
  end

  // START FLAGS
  // A read returns three cycles after its issue. The first packet streams without a gap when it is
  // queued to its last flit, when the queue is full, or when the queued flits and the reads in flight
  // cover the next three cycles, because from then on a read is issued every cycle. Both flags are
  // registered from the next state so that the arbiter's choice stays shallow.
  logic [2:0] count_hold;
  logic [2:0] count_pop;
  logic [2:0] last_hold;
  logic [2:0] last_pop;
  logic [1:0] in_flight_next;
  logic       whole_hold;
  logic       whole_pop;
  logic       flow_hold;
  logic       flow_pop;

  assign count_hold     = count + 3'(push);
  assign count_pop      = count_hold - 3'd1;
  assign last_hold      = last_count + 3'(push && (push_offer || push_last));
  assign last_pop       = last_hold - 3'(queue_last[read_index]);
  assign in_flight_next = in_flight + 2'(issue) - 2'(win_rd_data_valid);
  assign whole_hold     = (last_hold != 3'd0) || (count_hold == 3'(DEPTH));
  assign whole_pop      = (last_pop != 3'd0);
  assign flow_hold      = (count_hold != 3'd0) && ((count_hold + 3'(in_flight_next)) >= 3'd3);
  assign flow_pop       = (count_pop != 3'd0) && ((count_pop + 3'(in_flight_next)) >= 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_whole <= 1'b0;
      res_flow  <= 1'b0;
    end else begin
      res_whole <= res_pop ? whole_pop : whole_hold;
      res_flow  <= res_pop ? flow_pop : flow_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_flit[write_index] <= push_offer ? offer_flit : patched;
    end
  end

  assign res_valid = (count != 3'd0);
  assign res_flit  = queue_flit[read_index];
  assign res_last  = queue_last[read_index];
  assign res_data  = queue_data[read_index];

endmodule
