// Ack coalescing: per-source pending acks, busy acks and sync replies for the transmit side.
module lnk_ack_coalesce #(
  parameter int DESTS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           ack_count,
  input  logic [15:0]          ack_age,
  input  logic [15:0]          time_now,

  // results from the dedup
  input  logic                 seen_valid,
  input  logic [5:0]           seen_src,
  input  logic                 seen_path,
  input  logic                 dup_valid,
  input  logic                 busy_valid,
  input  logic                 req_valid,
  input  logic                 accept_valid,
  input  logic [5:0]           result_src,
  input  logic [11:0]          result_seq,
  input  logic [2:0]           result_session,
  input  logic                 result_path,
  input  logic                 commit_valid,
  input  logic [5:0]           commit_src,
  input  logic [DESTS*12-1:0]  base_table,
  input  logic [DESTS*3-1:0]   session_table,

  // requests to the transmit side
  output logic                 ack_req_valid,
  output lnk_pkg::ctl_t        ack_req,
  input  logic                 ack_req_ready,

  output logic                 evt_acks_sent
);

  import lnk_pkg::ctl_t;
  import lnk_pkg::CTL_ACK;
  import lnk_pkg::CTL_BUSY;
  import lnk_pkg::CTL_SYNC_REQ;
  import lnk_pkg::CTL_SYNC_ACCEPT;

  localparam int INDEX_W  = $clog2(DESTS);
  localparam int WINDOW_W = INDEX_W - 3;

  // PER-SOURCE STATE
  logic [DESTS-1:0] path_q;
  logic [DESTS-1:0] ack_due;
  logic [DESTS-1:0] busy_due;
  logic [DESTS-1:0] pending;
  logic [3:0]       count [DESTS];
  logic [16:0]      first [DESTS];
  logic [DESTS-1:0] count_reached;

  // SYNC REPLY QUEUE
  // A reply that finds the queue full is dropped; the sender repeats its offer or data.
  ctl_t        reply [4];
  logic [1:0]  reply_head;
  logic [1:0]  reply_tail;
  logic [2:0]  reply_count;
  logic        reply_push;
  logic        reply_pop;
  ctl_t        reply_in;

  assign reply_push = (req_valid || accept_valid) && (reply_count != 3'd4);

  always_comb begin
    reply_in.peer    = result_src;
    reply_in.ctype   = req_valid ? CTL_SYNC_REQ : CTL_SYNC_ACCEPT;
    reply_in.seq     = req_valid ? 12'd0 : result_seq;
    reply_in.path    = result_path;
    reply_in.session = result_session;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_head  <= '0;
      reply_tail  <= '0;
      reply_count <= '0;
    end else begin
      if (reply_push) begin
        reply_tail <= reply_tail + 2'd1;
      end
      if (reply_pop) begin
        reply_head <= reply_head + 2'd1;
      end
      reply_count <= reply_count + 3'(reply_push) - 3'(reply_pop);
    end
    if (reply_push) begin
      reply[reply_tail] <= reply_in;
    end
  end

  // WIDE TIME
  // Commit times and ages carry a 17th bit that counts the wraps of time_now. A source then stays past
  // any ACK_CFG.age for at least 65537 ticks, so the scan cannot pass over it near an age of 0xFFFF.
  logic        time_top;                     // time_now[15] of the last cycle
  logic        epoch_last;
  logic        epoch;
  logic [16:0] time_wide;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_top   <= 1'b0;
      epoch_last <= 1'b0;
    end else begin
      time_top   <= time_now[15];
      epoch_last <= epoch;
    end
  end

  assign epoch     = epoch_last ^ (time_top && !time_now[15]);
  assign time_wide = {epoch, time_now};

  // AGE SCAN
  // One source is checked each cycle, so an aged ack leaves up to DESTS + 3 cycles late.
  logic [INDEX_W-1:0] scan_idx;
  logic               scan_valid;
  logic [INDEX_W-1:0] scan_src;
  logic [16:0]        scan_first;
  logic               age_valid;
  logic [INDEX_W-1:0] age_src;
  logic               aged;
  logic [INDEX_W-1:0] aged_src;
  logic [8:0]         age_low;
  logic [8:0]         age_high;
  logic [16:0]        scan_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_idx   <= '0;
      scan_valid <= 1'b0;
    end else begin
      scan_idx   <= scan_idx + 1'b1;
      scan_valid <= pending[scan_idx];
    end
    scan_src   <= scan_idx;
    scan_first <= first[scan_idx];
  end

  // The age is taken in two steps, the borrow of the low byte carried between them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_valid <= 1'b0;
      aged      <= 1'b0;
    end else begin
      age_valid <= scan_valid;
      aged      <= age_valid && (scan_age >= {1'b0, ack_age});
    end
    age_low  <= {1'b0, time_now[7:0]} - {1'b0, scan_first[7:0]};
    age_high <= time_wide[16:8] - scan_first[16:8];
    age_src  <= scan_src;
    aged_src <= age_src;
  end

  assign scan_age = {age_high - 9'(age_low[8]), age_low[7:0]};

  // PICK
  // Eight sources are looked at each cycle, one window after another, so a due ack waits
  // at most eight cycles for its window. The picked source is cleared and its fields are
  // captured in the cycle after the pick.
  logic [DESTS-1:0]    due;
  logic [WINDOW_W-1:0] window;
  logic [7:0]          window_due;
  logic [2:0]          window_first;
  logic                pick_take;
  logic                p_valid;
  logic                p_cleared;
  logic [INDEX_W-1:0]  p_idx;
  logic        p_clear;
  logic        p_advance;
  ctl_t        p_req;
  logic        out_free;

  assign due        = ack_due | busy_due;
  assign window_due = due[8*window +: 8];

  always_comb begin
    window_first = '0;
    for (int b = 7; b >= 0; b--) begin
      if (window_due[b]) begin
        window_first = 3'(b);
      end
    end
  end

  assign out_free  = !ack_req_valid || ack_req_ready;
  assign reply_pop = out_free && (reply_count != 3'd0);
  assign p_clear   = p_valid && !p_cleared;
  assign p_advance = p_valid && p_cleared && out_free && !reply_pop;
  assign pick_take = (|window_due) && (!p_valid || p_advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid   <= 1'b0;
      p_cleared <= 1'b0;
      window    <= '0;
    end else begin
      if (pick_take) begin
        p_valid   <= 1'b1;
        p_cleared <= 1'b0;
      end else begin
        if (p_advance) begin
          p_valid <= 1'b0;
        end
        if (p_clear) begin
          p_cleared <= 1'b1;
        end
      end
      if (!p_valid || p_advance) begin
        window <= window + 1'b1;
      end
    end
    if (pick_take) begin
      p_idx <= {window, window_first};
    end
    if (p_clear) begin
      p_req.peer    <= 6'(p_idx);
      p_req.ctype   <= busy_due[p_idx] ? CTL_BUSY : CTL_ACK;
      p_req.seq     <= base_table[12*p_idx +: 12];
      p_req.path    <= path_q[p_idx];
      p_req.session <= session_table[3*p_idx +: 3];
    end
  end

  // SOURCE UPDATES
  // Each entry decodes its own events. A commit in the cycle of the clear may miss the
  // base in the ack, so it starts a new count.
  logic [DESTS-1:0] hit_seen;
  logic [DESTS-1:0] hit_result;
  logic [DESTS-1:0] hit_commit;
  logic [DESTS-1:0] hit_clear;
  logic [DESTS-1:0] hit_aged;

  always_comb begin
    for (int s = 0; s < DESTS; s++) begin
      hit_seen[s]   = seen_valid && (seen_src == 6'(s));
      hit_result[s] = result_src == 6'(s);
      hit_commit[s] = commit_valid && (commit_src == 6'(s));
      hit_clear[s]  = p_clear && (p_idx == INDEX_W'(s));
      hit_aged[s]   = aged && (aged_src == INDEX_W'(s)) && pending[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < DESTS; s++) begin
      if (!rst_n) begin
        path_q[s]   <= 1'b0;
        ack_due[s]  <= 1'b0;
        busy_due[s] <= 1'b0;
        pending[s]  <= 1'b0;
        count[s]    <= '0;
        first[s]    <= '0;
      end else begin
        if (hit_seen[s]) begin
          path_q[s] <= seen_path;
        end
        if (busy_valid && hit_result[s]) begin
          busy_due[s] <= 1'b1;
        end else if (hit_clear[s]) begin
          busy_due[s] <= 1'b0;
        end
        if (hit_commit[s]) begin
          pending[s] <= 1'b1;
          if (hit_clear[s]) begin
            count[s] <= 4'd1;
            first[s] <= time_wide;
          end else begin
            count[s] <= count[s] + 4'd1;
            if (!pending[s]) begin
              first[s] <= time_wide;
            end
          end
        end else if (hit_clear[s]) begin
          pending[s] <= 1'b0;
          count[s]   <= '0;
        end
        if ((dup_valid && hit_result[s]) || hit_aged[s] ||
            (hit_commit[s] && (hit_clear[s] ? (ack_count <= 4'd1) : count_reached[s]))) begin
          ack_due[s] <= 1'b1;
        end else if (hit_clear[s]) begin
          ack_due[s] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < DESTS; s++) begin
      count_reached[s] = ({1'b0, count[s]} + 5'd1) >= {1'b0, ack_count};
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_req_valid <= 1'b0;
    end else if (reply_pop || p_advance) begin
      ack_req_valid <= 1'b1;
    end else if (ack_req_ready) begin
      ack_req_valid <= 1'b0;
    end
    if (reply_pop) begin
      ack_req <= reply[reply_head];
    end else if (p_advance) begin
      ack_req <= p_req;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_acks_sent <= 1'b0;
    end else begin
      evt_acks_sent <= ack_req_valid && ack_req_ready;
    end
  end

endmodule
