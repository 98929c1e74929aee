// Release: applies received control flits, discards and resync commands to the destination table.
module lnk_release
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

  // REQUESTS
  input  logic                  rx_ctl_valid,
  // The path bit of a received control flit does not matter to the sender
  /* verilator lint_off UNUSEDSIGNAL */
  input  ctl_t                  rx_ctl,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  resync_valid,
  input  logic [DEST_W-1:0]     resync_dest,
  input  logic                  discard_valid,
  input  logic [INDEX_W-1:0]    discard_dest,

  // TABLE RELEASE PORT
  output logic                  rel_load,
  output logic [INDEX_W-1:0]    rel_dest,
  output logic                  rel_free,
  output logic [PTR_W-1:0]      rel_head,
  output logic [SEQ_W-1:0]      rel_head_seq,
  output logic                  rel_busy,
  output logic                  rel_accept,
  output logic [SEQ_W-1:0]      rel_seq,
  output logic                  rel_sync_req,
  output logic                  rel_discard,
  output logic                  rel_resync,
  input  logic [PTR_W-1:0]      rd_head,
  input  logic [PTR_W-1:0]      rd_tail,
  input  logic [SEQ_W-1:0]      rd_head_seq,
  input  logic [SEQ_W-1:0]      rd_next_seq,

  // SLOT METADATA READ
  output logic                  meta_valid,
  output logic [INDEX_W-1:0]    meta_dest,
  output logic [SLOT_W-1:0]     meta_slot,
  input  logic                  meta_grant,
  input  logic                  meta_data_valid,
  input  logic [SEQ_W-1:0]      meta_seq,
  input  logic [LEN_W-1:0]      meta_len,

  output logic [6:0]            evt_discarded
);

  localparam int QUEUE    = 8;
  localparam int QUEUE_AW = $clog2(QUEUE);

  // CONTROL FLIT QUEUE
  // Flits of another session, of an unknown type or for an untracked chip are dropped before queueing.
  // Acknowledgements are kept per destination below instead. A full queue drops the flit, and the senders
  // repeat these types.
  typedef struct packed {
    logic [DEST_W-1:0] peer;
    logic [2:0]        ctype;
    logic [SEQ_W-1:0]  seq;
  } entry_t;

  entry_t              queue [QUEUE];
  logic [QUEUE_AW-1:0] queue_write;
  logic [QUEUE_AW-1:0] queue_read;
  logic [QUEUE_AW:0]   queue_count;
  logic                queue_push;
  logic                queue_pop;
  logic                current;
  logic                queued_type;

  assign current     = rx_ctl_valid && (rx_ctl.session == session) && (int'(rx_ctl.peer) < DESTS);
  assign queued_type = (rx_ctl.ctype == CTL_BUSY) || (rx_ctl.ctype == CTL_SYNC_REQ) || (rx_ctl.ctype == CTL_SYNC_ACCEPT);
  assign queue_push  = current && queued_type && (queue_count != (QUEUE_AW + 1)'(QUEUE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_AW + 1)'(queue_push) - (QUEUE_AW + 1)'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < QUEUE; j++) begin
      if (queue_push && (queue_write == QUEUE_AW'(j))) begin
        queue[j] <= '{peer: rx_ctl.peer, ctype: rx_ctl.ctype, seq: rx_ctl.seq};
      end
    end
  end

  // PENDING DISCARDS AND RESYNCS, ONE FLAG PER DESTINATION
  // The next destination of each set is chosen from the next state and registered, so that the choice is
  // ready when an operation ends.
  logic [DESTS-1:0]   discard_pending;
  logic [DESTS-1:0]   resync_pending;
  logic [DESTS-1:0]   discard_next;
  logic [DESTS-1:0]   resync_next;
  logic [DESTS-1:0]   discard_first;
  logic [DESTS-1:0]   resync_first;
  logic               discard_any;
  logic               resync_any;
  logic [INDEX_W-1:0] discard_index;
  logic [INDEX_W-1:0] resync_index;
  logic               take_discard;
  logic               take_resync;

  function automatic logic [DESTS-1:0] lowest(input logic [DESTS-1:0] bits);
    logic [DESTS-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < DESTS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  function automatic logic [INDEX_W-1:0] encode(input logic [DESTS-1:0] one_hot);
    logic [INDEX_W-1:0] index;
    index = '0;
    for (int i = 0; i < DESTS; i++) begin
      if (one_hot[i]) begin
        index |= INDEX_W'(i);
      end
    end
    return index;
  endfunction

  always_comb begin
    discard_next = discard_pending;
    resync_next  = resync_pending;
    if (take_discard) begin
      discard_next[discard_index] = 1'b0;
    end
    if (take_resync) begin
      resync_next[resync_index] = 1'b0;
    end
    if (discard_valid) begin
      discard_next[discard_dest] = 1'b1;
    end
    if (resync_valid && (int'(resync_dest) < DESTS)) begin
      resync_next[INDEX_W'(resync_dest)] = 1'b1;
    end
  end

  assign discard_first = lowest(discard_next);
  assign resync_first  = lowest(resync_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_pending <= '0;
      resync_pending  <= '0;
      discard_any     <= 1'b0;
      resync_any      <= 1'b0;
      discard_index   <= '0;
      resync_index    <= '0;
    end else begin
      discard_pending <= discard_next;
      resync_pending  <= resync_next;
      discard_any     <= (discard_next != '0);
      resync_any      <= (resync_next != '0);
      discard_index   <= encode(discard_first);
      resync_index    <= encode(resync_first);
    end
  end

  // LATEST ACKNOWLEDGEMENT OF EACH DESTINATION
  // An acknowledgement is never dropped, because the last one for a full window has no successor until the
  // timeout. A newer one replaces the one that a destination holds, so a destination costs one operation
  // however many arrive while it waits, and release keeps up with 2-flit packets.
  logic               ack_in_valid;
  logic [INDEX_W-1:0] ack_in_dest;
  logic [SEQ_W-1:0]   ack_in_seq;
  logic [DESTS-1:0]   ack_pending;
  logic [SEQ_W-1:0]   ack_seq [DESTS];
  logic [SEQ_W-1:0]   ack_ahead;
  logic               ack_write;
  logic [INDEX_W-1:0] ack_last;          // destination of the last take
  logic [DESTS-1:0]   ack_after;
  logic [2*DESTS-1:0] ack_first;
  logic               ack_any;
  logic [INDEX_W-1:0] ack_index;
  logic               take_ack;
  logic [INDEX_W-1:0] push_dest;
  logic               push_ack_input;    // the ACK in the input register is for the pushed flit's destination
  logic               ack_moved;
  logic               ack_hold;

  function automatic logic [2*DESTS-1:0] lowest_wide(input logic [2*DESTS-1:0] bits);
    logic [2*DESTS-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < 2 * DESTS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  function automatic logic [INDEX_W-1:0] encode_wide(input logic [2*DESTS-1:0] one_hot);
    logic [INDEX_W-1:0] index;
    index = '0;
    for (int i = 0; i < 2 * DESTS; i++) begin
      if (one_hot[i]) begin
        index |= INDEX_W'(i);
      end
    end
    return index;
  endfunction

  assign ack_ahead = ack_in_seq - ack_seq[ack_in_dest];
  assign ack_write = ack_in_valid && (!ack_pending[ack_in_dest] || ((ack_ahead != '0) && !ack_ahead[SEQ_W-1]));

  // An ACK that a queued flit takes into its entry is no longer held (ACK AHEAD OF A QUEUED FLIT).
  assign push_dest      = INDEX_W'(rx_ctl.peer);
  assign push_ack_input = ack_write && (ack_in_dest == push_dest);
  assign ack_moved      = queue_push && (push_ack_input || ack_pending[push_dest]);
  assign ack_hold       = ack_write && !(queue_push && push_ack_input);

  // round robin from the destination after the last take
  assign ack_after = ~((DESTS'(2) << ack_last) - DESTS'(1));
  assign ack_first = lowest_wide({ack_pending, ack_pending & ack_after});

  // The choice is formed from the registered flags, so it lags a take by one cycle. No take can see that,
  // because an acknowledgement operation lasts three cycles at least, and a flag cleared by a move is not
  // seen either, because the round robin waits for an empty queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_in_valid <= 1'b0;
      ack_pending  <= '0;
      ack_last     <= '0;
      ack_any      <= 1'b0;
      ack_index    <= '0;
    end else begin
      ack_in_valid <= current && (rx_ctl.ctype == CTL_ACK);
      for (int i = 0; i < DESTS; i++) begin
        if (ack_hold && (ack_in_dest == INDEX_W'(i))) begin
          ack_pending[i] <= 1'b1;
        end else if ((take_ack && (ack_index == INDEX_W'(i))) || (ack_moved && (push_dest == INDEX_W'(i)))) begin
          ack_pending[i] <= 1'b0;
        end
      end
      if (take_ack) begin
        ack_last <= ack_index;
      end
      ack_any   <= (ack_pending != '0);
      ack_index <= encode_wide(ack_first);
    end
  end

  always_ff @(posedge clk) begin
    ack_in_dest <= INDEX_W'(rx_ctl.peer);
    ack_in_seq  <= rx_ctl.seq;
    for (int i = 0; i < DESTS; i++) begin
      if (ack_write && (ack_in_dest == INDEX_W'(i))) begin
        ack_seq[i] <= ack_in_seq;
      end
    end
  end

  // ACK AHEAD OF A QUEUED FLIT
  // A flit queued while its destination holds an ACK takes that ACK into its entry, and the ACK is applied
  // just before the flit. An ACK in the input register arrived a cycle before the flit, so it counts as held.
  // A newer ACK that comes later is held as usual and applied after the flit.
  logic [QUEUE-1:0] queue_acked;
  logic [SEQ_W-1:0] queue_ack_seq [QUEUE];
  logic             take_queue;
  logic             take_queued_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_acked <= '0;
    end else begin
      for (int j = 0; j < QUEUE; j++) begin
        if (queue_push && (queue_write == QUEUE_AW'(j))) begin
          queue_acked[j] <= ack_moved;
        end else if (take_queued_ack && (queue_read == QUEUE_AW'(j))) begin
          queue_acked[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < QUEUE; j++) begin
      if (queue_push && (queue_write == QUEUE_AW'(j))) begin
        queue_ack_seq[j] <= push_ack_input ? ack_in_seq : ack_seq[push_dest];
      end
    end
  end

  // OPERATION SEQUENCE
  // Each operation loads its destination into the table select, waits one cycle for the registered read and
  // evaluates; the next operation is loaded in the cycle the current one ends.
  typedef enum logic [2:0] {
    IDLE,
    LOOK,
    EVAL,
    REQUEST,
    WAIT,
    DATA
  } state_t;

  typedef enum logic [2:0] {
    OP_ACK,
    OP_BUSY,
    OP_ACCEPT,
    OP_SYNC_REQ,
    OP_DISCARD,
    OP_RESYNC
  } op_t;

  state_t             state;
  op_t                op;
  logic [SEQ_W-1:0]   op_seq;
  logic [INDEX_W-1:0] rel_dest_held;
  logic [PTR_W-1:0]   walk_ptr;
  logic [SEQ_W-1:0]   walk_seq;
  logic [SEQ_W-1:0]   walk_left;
  logic               busy_pending;
  entry_t             queue_head;
  op_t                queue_op;

  assign queue_head = queue[queue_read];

  always_comb begin
    case (queue_head.ctype)
      CTL_SYNC_REQ:    queue_op = OP_SYNC_REQ;
      CTL_SYNC_ACCEPT: queue_op = OP_ACCEPT;
      default:         queue_op = OP_BUSY;
    endcase
  end

  // ACKNOWLEDGEMENT RANGE
  // An acknowledgement frees the packets from the head up to, not including, its sequence.
  logic [SEQ_W-1:0] ack_count;
  logic [SEQ_W-1:0] outstanding;
  logic             ack_frees;
  logic             walk_op;

  assign ack_count   = op_seq - rd_head_seq;
  assign outstanding = rd_next_seq - rd_head_seq;
  assign ack_frees   = (ack_count != '0) && (ack_count <= outstanding);
  assign walk_op     = (op == OP_ACK) || (op == OP_BUSY);

  // METADATA WALK
  // The first head is asked for during the evaluation, before the range is known, and the next head in the
  // cycle the current length returns, so a packet takes two cycles.
  logic [PTR_W-1:0] next_ptr;
  logic             walk_ok;
  logic             walk_last;

  assign next_ptr   = walk_ptr + PTR_W'(meta_len);
  assign walk_ok    = meta_data_valid && (meta_seq == walk_seq) && (meta_len >= 4'd2);
  assign walk_last  = (walk_left == SEQ_W'(1));
  assign meta_valid = (state == REQUEST) || ((state == EVAL) && walk_op) || ((state == DATA) && walk_ok && !walk_last);
  assign meta_dest  = rel_dest_held;

  always_comb begin
    case (state)
      EVAL:    meta_slot = rd_head[SLOT_W-1:0];
      DATA:    meta_slot = next_ptr[SLOT_W-1:0];
      default: meta_slot = walk_ptr[SLOT_W-1:0];
    endcase
  end

  // NEXT OPERATION
  logic op_ends;
  logic can_take;

  // An acknowledgement that frees nothing returns through idle, which keeps the range compare off the load path.
  assign op_ends = ((state == EVAL) && !walk_op)
                || ((state == DATA) && (!walk_ok || walk_last));
  assign can_take = (state == IDLE) || op_ends;

  assign take_discard = can_take && discard_any;
  assign take_resync  = can_take && !discard_any && resync_any;
  assign take_queue      = can_take && !discard_any && !resync_any && (queue_count != '0);
  assign take_queued_ack = take_queue && queue_acked[queue_read];
  assign queue_pop       = take_queue && !queue_acked[queue_read];
  assign take_ack        = can_take && !discard_any && !resync_any && (queue_count == '0) && ack_any;
  assign rel_load        = take_discard || take_resync || take_queue || take_ack;

  always_comb begin
    if (discard_any) begin
      rel_dest = discard_index;
    end else if (resync_any) begin
      rel_dest = resync_index;
    end else if (queue_count != '0) begin
      rel_dest = INDEX_W'(queue_head.peer);
    end else begin
      rel_dest = ack_index;
    end
  end

  // TABLE OPERATIONS
  assign rel_free     = (state == DATA) && walk_ok;
  assign rel_head     = next_ptr;
  assign rel_head_seq = walk_seq + SEQ_W'(1);
  // A busy flit that frees nothing is applied in the following idle cycle, off the range compare.
  assign rel_busy     = busy_pending;
  assign rel_accept   = (state == EVAL) && (op == OP_ACCEPT);
  assign rel_seq      = op_seq;
  assign rel_sync_req = (state == EVAL) && (op == OP_SYNC_REQ);
  assign rel_discard  = (state == EVAL) && (op == OP_DISCARD);
  assign rel_resync   = (state == EVAL) && (op == OP_RESYNC);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      op            <= OP_ACK;
      op_seq        <= '0;
      rel_dest_held <= '0;
      walk_ptr      <= '0;
      walk_seq      <= '0;
      walk_left     <= '0;
      busy_pending  <= 1'b0;
      evt_discarded <= '0;
    end else begin
      evt_discarded <= '0;
      busy_pending  <= (state == EVAL) && (op == OP_BUSY) && !ack_frees;

      case (state)
        LOOK: begin
          state <= EVAL;
        end

        EVAL: begin
          walk_ptr  <= rd_head;
          walk_seq  <= rd_head_seq;
          walk_left <= ack_count;
          if (walk_op && ack_frees) begin
            state <= meta_grant ? WAIT : REQUEST;
          end else begin
            state <= IDLE;
          end
          if ((op == OP_DISCARD) || (op == OP_RESYNC)) begin
            evt_discarded <= 7'(rd_tail - rd_head);
          end
        end

        REQUEST: begin
          if (meta_grant) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          state <= DATA;
        end

        DATA: begin
          // A slot that does not hold the expected head stops the walk rather than free a wrong range.
          if (walk_ok && !walk_last) begin
            walk_ptr  <= next_ptr;
            walk_seq  <= walk_seq + SEQ_W'(1);
            walk_left <= walk_left - SEQ_W'(1);
            state     <= meta_grant ? WAIT : REQUEST;
          end else begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // a new operation overrides the return to idle
      if (rel_load) begin
        rel_dest_held <= rel_dest;
        state         <= LOOK;
        if (take_discard) begin
          op <= OP_DISCARD;
        end else if (take_resync) begin
          op <= OP_RESYNC;
        end else if (take_ack) begin
          op     <= OP_ACK;
          op_seq <= ack_seq[ack_index];
        end else if (take_queued_ack) begin
          op     <= OP_ACK;
          op_seq <= queue_ack_seq[queue_read];
        end else begin
          op     <= queue_op;
          op_seq <= queue_head.seq;
        end
      end
    end
  end

endmodule
