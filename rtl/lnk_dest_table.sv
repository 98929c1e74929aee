// Per-destination transmit state in flops with injection, release and timer ports.
module lnk_dest_table
  import lnk_pkg::*;
#(
  parameter int DESTS = 64,
  localparam int INDEX_W = $clog2(DESTS),
  localparam int SLOT_W  = $clog2(WINDOW_FLITS / DESTS),
  localparam int PTR_W   = SLOT_W + 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     enable,
  input  logic [DESTS-1:0]         path_init,
  input  logic [3:0]               retry_limit,
  input  logic [TIME_W-1:0]        arm_time,          // time_now of the previous cycle plus the timeout

  // INJECTION PORT
  input  logic                     inj_load,          // take inj_dest as the next candidate
  input  logic [INDEX_W-1:0]       inj_dest,
  input  logic [LEN_W-1:0]         inj_len,
  input  logic                     inj_grant,         // head of the candidate sent: claim its slots
  input  logic                     inj_offer,         // sync offer of the candidate sent
  output logic                     inj_room,
  output logic                     inj_failed,
  output logic                     inj_need_offer,
  output logic [SLOT_W-1:0]        inj_slot,
  output logic [SEQ_W-1:0]         inj_seq,
  output logic                     inj_path,

  // RELEASE PORT
  input  logic                     rel_load,
  input  logic [INDEX_W-1:0]       rel_dest,
  input  logic                     rel_free,
  input  logic [PTR_W-1:0]         rel_head,
  input  logic [SEQ_W-1:0]         rel_head_seq,
  input  logic                     rel_busy,
  input  logic                     rel_accept,
  input  logic [SEQ_W-1:0]         rel_seq,
  input  logic                     rel_sync_req,
  input  logic                     rel_discard,
  input  logic                     rel_resync,
  output logic [PTR_W-1:0]         rel_rd_head,
  output logic [PTR_W-1:0]         rel_rd_tail,
  output logic [SEQ_W-1:0]         rel_rd_head_seq,
  output logic [SEQ_W-1:0]         rel_rd_next_seq,

  // TIMER PORT
  input  logic [DESTS-1:0]         tmr_sel,           // registered one-hot pick, held through the resend
  input  logic                     tmr_pick,
  input  logic                     tmr_advance,
  input  logic [PTR_W-1:0]         tmr_slot,
  input  logic                     tmr_done,
  output logic [PTR_W-1:0]         tmr_rd_head,
  output logic [PTR_W-1:0]         tmr_rd_tail,
  output logic [SEQ_W-1:0]         tmr_rd_head_seq,
  output logic                     tmr_rd_path,
  output logic [3:0]               tmr_rd_retries,
  output logic                     tmr_rd_progress,
  output logic                     tmr_rd_synced,
  output logic                     tmr_rd_offer_due,

  // ARMING AT THE PHY HANDSHAKE
  input  logic                     send_arm,
  input  logic [INDEX_W-1:0]       send_dest,

  // SOFTWARE PATH CLEAR
  input  logic                     path_clear,
  input  logic [INDEX_W-1:0]       path_clear_dest,

  // STATE TO THE TIMER SCAN AND STATUS
  output logic [DESTS-1:0]         armed,
  output logic [DESTS*TIME_W-1:0]  deadlines,
  output logic [DESTS-1:0]         offer_request,     // offer due and the failure's discard done
  output logic [DESTS-1:0]         failed
);

  localparam logic [PTR_W-1:0] WRAP = PTR_W'(1) << SLOT_W;

  // ENTRY FIELDS
  logic [DESTS-1:0][SEQ_W-1:0]  next_seq;
  logic [DESTS-1:0][PTR_W-1:0]  tail;
  logic [DESTS-1:0][PTR_W-1:0]  head;
  logic [DESTS-1:0][SEQ_W-1:0]  head_seq;
  logic [DESTS-1:0][PTR_W-1:0]  resend_ptr;
  logic [DESTS-1:0][PTR_W-1:0]  resend_end;
  logic [DESTS-1:0][SEQ_W-1:0]  offer_seq;
  logic [DESTS-1:0][TIME_W-1:0] deadline;
  logic [DESTS-1:0][3:0]        retries;
  logic [DESTS-1:0][1:0]        path_failed;
  logic [DESTS-1:0]     path;
  logic [DESTS-1:0]     progress;
  logic [DESTS-1:0]     synced;
  logic [DESTS-1:0]     offer_due;
  logic [DESTS-1:0]     reoffered;           // offer made for a mismatched accept, not yet matched

  // REGISTERED PORT SELECTS
  logic [DESTS-1:0] inj_sel;
  logic [DESTS-1:0] rel_sel;
  logic [DESTS-1:0] room_ok;
  logic [DESTS-1:0] need_offer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_sel <= '0;
      rel_sel <= '0;
    end else begin
      if (inj_load) begin
        for (int i = 0; i < DESTS; i++) begin
          inj_sel[i] <= (inj_dest == INDEX_W'(i));
        end
      end
      if (rel_load) begin
        for (int i = 0; i < DESTS; i++) begin
          rel_sel[i] <= (rel_dest == INDEX_W'(i));
        end
      end
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DESTS; i++) begin : g_entry
    logic             empty;
    logic [PTR_W-1:0] free_head;
    logic [PTR_W-1:0] free_resend;
    logic             resending;
    logic             inj_on;
    logic             rel_on;
    logic             pick_on;
    logic             timeout_pick;
    logic             offer_pick;
    logic             spurious;
    logic [3:0]       retries_base;
    logic [3:0]       retries_next;
    logic             give_up;
    logic             offer_hit;
    logic             head_hit;
    logic             accept_match;
    logic             accept_other;
    logic             arm;
    logic             disarm;
    logic             progress_set;
    logic             progress_clear;
    logic             offer_set;
    logic             failed_set;
    logic             failed_clear;
    logic             reload_path;

    assign empty     = (head[i] == tail[i]);
    assign resending = (resend_ptr[i] != resend_end[i]);

    // Room is the smaller of the free space seen from the head and from the resend pointer.
    assign free_head   = (head[i] ^ WRAP) - tail[i];
    assign free_resend = (resend_ptr[i] ^ WRAP) - tail[i];
    assign room_ok[i]  = (free_head >= PTR_W'(inj_len)) && (!resending || (free_resend >= PTR_W'(inj_len)));
    assign need_offer[i] = !synced[i] && empty;

    // An offer due waits while a failed entry still holds its window. The offer starts at the head,
    // and until the discard reaches it the head is a sequence that the failure gave up.
    assign offer_request[i] = offer_due[i] && !(failed[i] && !empty);

    // PORT DECODE
    assign inj_on  = inj_sel[i];
    assign rel_on  = rel_sel[i];
    assign pick_on = tmr_pick && tmr_sel[i];

    assign offer_pick   = pick_on && offer_due[i];
    assign spurious     = synced[i] && empty;
    assign timeout_pick = pick_on && !offer_due[i] && !spurious;

    assign retries_base = progress[i] ? 4'd0 : retries[i];
    assign retries_next = (retries_base == 4'hF) ? 4'hF : retries_base + 4'd1;
    assign give_up      = (retries_base >= retry_limit);

    // An accept matches only while the head still sits at the offered start. A late accept
    // of an offer whose window a failure or resync has since discarded must not sync the
    // destination, because the far end would then wait for sequences that are gone.
    assign offer_hit    = (offer_seq[i] == rel_seq);
    assign head_hit     = (head_seq[i] == rel_seq);
    assign accept_match = rel_on && rel_accept && !synced[i] && offer_hit && head_hit;

    // An accept of another start means the receiver took an older offer, for example a
    // delayed one after its own reset, so a new offer from the head moves it up again.
    // Only the first such accept of an unsynced spell offers, so accepts of superseded
    // offers cannot chain into one offer and resend after another. A failed synced
    // destination waits for software.
    assign accept_other = rel_on && rel_accept && !(offer_hit && (synced[i] || head_hit))
                        && !(synced[i] && failed[i]) && !(!synced[i] && reoffered[i]);

    // DEADLINE REQUESTS
    // A packet issued in the cycle of the failing pick still goes out, and the discard takes it with
    // the window, so its head take must not arm a failed entry.
    assign arm = (send_arm && (send_dest == INDEX_W'(i)) && !armed[i] && !failed[i])
               || (rel_on && rel_free && !((rel_head == tail[i]) && synced[i]))
               || (rel_on && rel_busy)
               || offer_pick
               || (timeout_pick && !give_up);
    assign disarm = (rel_on && rel_free && (rel_head == tail[i]) && synced[i])
                  || (accept_match && empty)
                  || (pick_on && !offer_due[i] && spurious)
                  || (timeout_pick && give_up);

    // FLAG REQUESTS
    assign progress_set   = rel_on && (rel_free || rel_busy);
    assign progress_clear = timeout_pick;
    assign offer_set      = (rel_on && ((rel_sync_req && synced[i]) || rel_resync)) || accept_other;
    assign failed_set     = timeout_pick && give_up;
    assign failed_clear   = accept_match;
    assign reload_path    = !enable || (rel_on && rel_resync);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_seq[i]    <= '0;
        tail[i]        <= '0;
        head[i]        <= '0;
        head_seq[i]    <= '0;
        resend_ptr[i]  <= '0;
        resend_end[i]  <= '0;
        offer_seq[i]   <= '0;
        deadline[i]    <= '0;
        armed[i]       <= 1'b0;
        retries[i]     <= '0;
        path[i]        <= 1'b0;
        path_failed[i] <= '0;
        progress[i]    <= 1'b1;
        synced[i]      <= 1'b0;
        reoffered[i]   <= 1'b0;
        offer_due[i]   <= 1'b0;
        failed[i]      <= 1'b0;
      end else begin
        // injection fields
        if (inj_on && inj_grant) begin
          tail[i]     <= tail[i] + PTR_W'(inj_len);
          next_seq[i] <= next_seq[i] + SEQ_W'(1);
        end

        // release fields
        if (rel_on && rel_free) begin
          head[i]     <= rel_head;
          head_seq[i] <= rel_head_seq;
        end
        if (rel_on && (rel_discard || rel_resync)) begin
          head[i]     <= tail[i];
          head_seq[i] <= next_seq[i];
        end
        if (accept_match) begin
          synced[i] <= 1'b1;
        end
        if (rel_on && (rel_sync_req || rel_resync)) begin
          synced[i] <= 1'b0;
        end
        if (accept_other) begin
          synced[i]    <= 1'b0;
          reoffered[i] <= 1'b1;
        end
        if (accept_match || (rel_on && rel_resync)) begin
          reoffered[i] <= 1'b0;
        end

        // timer fields
        if (offer_pick || (timeout_pick && !give_up)) begin
          resend_ptr[i] <= head[i];
          resend_end[i] <= tail[i];
        end
        if (tmr_sel[i] && tmr_advance) begin
          resend_ptr[i] <= tmr_slot;
        end
        if (tmr_sel[i] && tmr_done) begin
          resend_ptr[i] <= resend_end[i];
        end
        if (timeout_pick) begin
          retries[i] <= retries_next;
        end
        if (offer_pick) begin
          retries[i] <= '0;
        end
        if (timeout_pick && !progress[i]) begin
          path[i] <= !path[i];
          if (path_failed[i][!path[i]]) begin
            path_failed[i] <= 2'b00;
          end else begin
            path_failed[i][path[i]] <= 1'b1;
          end
        end

        // The sync offer of a pick takes precedence over the one of an injection.
        if (inj_on && inj_offer) begin
          offer_seq[i] <= next_seq[i];
        end
        if (offer_pick || (timeout_pick && !give_up && !synced[i])) begin
          offer_seq[i] <= head_seq[i];
        end
        // The discard reaches the head a few cycles after the give-up, so the start moves
        // on at once to keep an accept of the discarded window from matching meanwhile.
        if (failed_set) begin
          offer_seq[i] <= next_seq[i];
        end

        // shared flags, set wins
        if (progress_set) begin
          progress[i] <= 1'b1;
        end else if (progress_clear) begin
          progress[i] <= 1'b0;
        end
        if (offer_set) begin
          offer_due[i] <= 1'b1;
        end else if (offer_pick) begin
          offer_due[i] <= 1'b0;
        end
        if (failed_set) begin
          failed[i] <= 1'b1;
        end else if (failed_clear) begin
          failed[i] <= 1'b0;
        end

        // deadline, arming wins over disarming
        if (arm) begin
          armed[i]    <= 1'b1;
          deadline[i] <= arm_time;
        end else if (disarm) begin
          armed[i] <= 1'b0;
        end

        // path reload and software clear win over the timer
        if (reload_path) begin
          path[i]        <= path_init[i];
          path_failed[i] <= 2'b00;
        end
        if (path_clear && (path_clear_dest == INDEX_W'(i))) begin
          path_failed[i] <= 2'b00;
        end
      end
    end
  end

  assign deadlines = deadline;

  // READ MULTIPLEXERS
  // Each port reads through its registered one-hot select; the results are registered and only feed the units.
  logic             inj_room_c;
  logic             inj_failed_c;
  logic             inj_need_offer_c;
  logic [SLOT_W-1:0] inj_slot_c;
  logic [SEQ_W-1:0] inj_seq_c;
  logic             inj_path_c;

  logic [PTR_W-1:0] rel_head_c;
  logic [PTR_W-1:0] rel_tail_c;
  logic [SEQ_W-1:0] rel_head_seq_c;
  logic [SEQ_W-1:0] rel_next_seq_c;

  logic [PTR_W-1:0] tmr_head_c;
  logic [PTR_W-1:0] tmr_tail_c;
  logic [SEQ_W-1:0] tmr_head_seq_c;
  logic             tmr_path_c;
  logic [3:0]       tmr_retries_c;
  logic             tmr_progress_c;
  logic             tmr_synced_c;
  logic             tmr_offer_due_c;

  always_comb begin
    inj_room_c        = 1'b0;
    inj_failed_c      = 1'b0;
    inj_need_offer_c  = 1'b0;
    inj_slot_c        = '0;
    inj_seq_c         = '0;
    inj_path_c        = 1'b0;
    rel_head_c        = '0;
    rel_tail_c        = '0;
    rel_head_seq_c    = '0;
    rel_next_seq_c    = '0;
    tmr_head_c        = '0;
    tmr_tail_c        = '0;
    tmr_head_seq_c    = '0;
    tmr_path_c        = 1'b0;
    tmr_retries_c     = '0;
    tmr_progress_c    = 1'b0;
    tmr_synced_c      = 1'b0;
    tmr_offer_due_c   = 1'b0;
    for (int i = 0; i < DESTS; i++) begin
      inj_room_c        |= inj_sel[i] & room_ok[i];
      inj_failed_c      |= inj_sel[i] & failed[i];
      inj_need_offer_c  |= inj_sel[i] & need_offer[i];
      inj_slot_c        |= {SLOT_W{inj_sel[i]}} & tail[i][SLOT_W-1:0];
      inj_seq_c         |= {SEQ_W{inj_sel[i]}} & next_seq[i];
      inj_path_c        |= inj_sel[i] & path[i];
      rel_head_c        |= {PTR_W{rel_sel[i]}} & head[i];
      rel_tail_c        |= {PTR_W{rel_sel[i]}} & tail[i];
      rel_head_seq_c    |= {SEQ_W{rel_sel[i]}} & head_seq[i];
      rel_next_seq_c    |= {SEQ_W{rel_sel[i]}} & next_seq[i];
      tmr_head_c        |= {PTR_W{tmr_sel[i]}} & head[i];
      tmr_tail_c        |= {PTR_W{tmr_sel[i]}} & tail[i];
      tmr_head_seq_c    |= {SEQ_W{tmr_sel[i]}} & head_seq[i];
      tmr_path_c        |= tmr_sel[i] & path[i];
      tmr_retries_c     |= {4{tmr_sel[i]}} & retries[i];
      tmr_progress_c    |= tmr_sel[i] & progress[i];
      tmr_synced_c      |= tmr_sel[i] & synced[i];
      tmr_offer_due_c   |= tmr_sel[i] & offer_due[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_room           <= 1'b0;
      inj_failed         <= 1'b0;
      inj_need_offer     <= 1'b0;
      inj_slot           <= '0;
      inj_seq            <= '0;
      inj_path           <= 1'b0;
      rel_rd_head        <= '0;
      rel_rd_tail        <= '0;
      rel_rd_head_seq    <= '0;
      rel_rd_next_seq    <= '0;
      tmr_rd_head        <= '0;
      tmr_rd_tail        <= '0;
      tmr_rd_head_seq    <= '0;
      tmr_rd_path        <= 1'b0;
      tmr_rd_retries     <= '0;
      tmr_rd_progress    <= 1'b0;
      tmr_rd_synced      <= 1'b0;
      tmr_rd_offer_due   <= 1'b0;
    end else begin
      inj_room           <= inj_room_c;
      inj_failed         <= inj_failed_c;
      inj_need_offer     <= inj_need_offer_c;
      inj_slot           <= inj_slot_c;
      inj_seq            <= inj_seq_c;
      inj_path           <= inj_path_c;
      rel_rd_head        <= rel_head_c;
      rel_rd_tail        <= rel_tail_c;
      rel_rd_head_seq    <= rel_head_seq_c;
      rel_rd_next_seq    <= rel_next_seq_c;
      tmr_rd_head        <= tmr_head_c;
      tmr_rd_tail        <= tmr_tail_c;
      tmr_rd_head_seq    <= tmr_head_seq_c;
      tmr_rd_path        <= tmr_path_c;
      tmr_rd_retries     <= tmr_retries_c;
      tmr_rd_progress    <= tmr_progress_c;
      tmr_rd_synced      <= tmr_synced_c;
      tmr_rd_offer_due   <= tmr_offer_due_c;
    end
  end

endmodule
