// Receive dedup: per-source session, base and sequence bitmap, with sync re-base.
module lnk_dedup #(
  parameter int DESTS = 64
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // packet events from the flit check
  input  logic          ev_abort,
  input  logic          ev_head,
  input  logic          ev_last,
  input  logic          ev_offer,
  input  logic [5:0]    ev_src,
  input  logic [11:0]   ev_seq,
  input  logic          ev_path,
  input  logic [2:0]    ev_session,
  input  logic          ev_foreign,          // head or control flit from a chip not tracked

  // receive buffer
  input  logic          room_ok,             // for the head one stage after ev_head
  output logic          pkt_drop,
  output logic          pkt_commit,

  // per-source results for acks
  output logic          seen_valid,
  output logic [5:0]    seen_src,
  output logic          seen_path,
  output logic          dup_valid,
  output logic          busy_valid,
  output logic          req_valid,
  output logic          accept_valid,
  output logic [5:0]    result_src,
  output logic [11:0]   result_seq,
  output logic [2:0]    result_session,
  output logic          result_path,
  output logic          commit_valid,        // base of commit_src has been written
  output logic [5:0]    commit_src,
  output logic [DESTS*12-1:0] base_table,
  output logic [DESTS*3-1:0]  session_table,

  output logic          clear_busy,
  output logic          evt_packets,
  output logic          evt_duplicates,
  output logic          evt_far_ahead,
  output logic          evt_busy_drops,
  output logic          evt_session_drops
);

  localparam int INDEX_W = $clog2(DESTS);
  localparam int WALK_W  = $clog2(DESTS) + 1;

  // SOURCE STATE
  logic [11:0]      base_q [DESTS];
  logic [2:0]       session_q [DESTS];
  logic [DESTS-1:0] valid_q;
  logic [DESTS-1:0] fresh_q;                 // bitmap reads as zero after a re-base

  // BITMAP MACRO
  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;

  lnk_sram_64x256 u_bitmap (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // CONTEXT OF THE LATEST HEAD OR RE-BASE
  logic         ctx_loaded;
  logic [5:0]   ctx_src;
  logic         ctx_valid;
  logic [2:0]   ctx_session;
  logic [11:0]  ctx_base;
  logic [255:0] ctx_bitmap;
  logic [7:0]   ctx_offset;
  logic         ctx_accept;
  logic         ctx_aborted;
  logic         lost_open;
  logic [2:0]   ctx_tag;
  logic         ctx_slide;                 // slid by an offer, normalization pending
  logic         ctx_pred_valid;            // built on a commit still being normalized
  logic [2:0]   ctx_pred_tag;
  logic [2:0]   tag_next;

  // NORMALIZE STAGES
  logic         n1_valid;
  logic         n1_fresh;
  logic         n1_commit;
  logic [5:0]   n1_src;
  logic [2:0]   n1_session;
  logic [11:0]  n1_base;
  logic [255:0] n1_bitmap;
  logic [2:0]   n1_tag;
  logic         n2_valid;
  logic         n2_fresh;
  logic         n2_commit;
  logic [5:0]   n2_src;
  logic [2:0]   n2_session;
  logic [11:0]  n2_base;
  logic [255:0] n2_bitmap;
  logic [2:0]   n2_tag;
  logic [8:0]   n2_shift;
  logic [11:0]  n2_base_new;
  logic [255:0] n2_bitmap_coarse;

  // PENDING BITMAP WRITE
  logic         wr_valid;
  logic [5:0]   wr_src;
  logic [255:0] wr_coarse;
  logic [3:0]   wr_fine;
  logic         wr_new;
  logic [2:0]   wr_tag;
  logic [11:0]  wr_base;
  logic [255:0] wr_bitmap;
  logic         park_valid;               // older write moved aside for a read
  logic [5:0]   park_src;
  logic [255:0] park_bitmap;

  // PIPELINE REGISTERS
  logic         e1_head;
  logic         e1_offer;
  logic         e1_abort;
  logic         e1_last;
  logic [5:0]   e1_src;
  logic [11:0]  e1_seq;
  logic         e1_path;
  logic [2:0]   e1_session;
  logic         e1_rd_valid;
  logic [2:0]   e1_rd_session;
  logic [11:0]  e1_rd_base;
  logic         e1_rd_fresh;
  logic         e1_match_a;
  logic         e1_match_b;
  logic         e1_match_n1;
  logic         e1_match_n2;
  logic         e1_foreign;
  logic         e2_foreign;
  logic         e3_foreign;

  logic         e2_head;
  logic         e2_offer;
  logic         e2_abort;
  logic         e2_last;
  logic [5:0]   e2_src;
  logic [11:0]  e2_seq;
  logic         e2_path;
  logic [2:0]   e2_session;
  logic         e2_snap_valid;
  logic [2:0]   e2_snap_session;
  logic [11:0]  e2_snap_base;
  logic [255:0] e2_fwd_bitmap;
  logic [255:0] e2_bitmap;
  logic         e2_pred_valid;
  logic [2:0]   e2_pred_tag;
  logic         e2_use_ram;
  logic         e2_read_lost;
  logic [11:0]  e2_offset;
  logic         e2_session_bad;
  logic         e2_room;
  logic         e2_rebase;
  logic         e2_ahead;
  logic         e2_slide;
  logic         e2_void;
  logic [255:0] slide_mask;
  logic         e2_newer;
  logic         e2_same;
  logic         e2_moved;
  logic         e2_old;
  logic         e2_covered;
  logic         e2_wraps_in;
  logic         e2_wraps_far;
  logic [255:0] run_mask;
  logic [255:0] wrap_bitmap;

  logic         e3_head;
  logic         e3_offer;
  logic         e3_last;
  logic [5:0]   e3_src;
  logic [11:0]  e3_seq;
  logic         e3_path;
  logic [2:0]   e3_session;
  logic         e3_bit;
  logic         e3_behind;
  logic         e3_far;
  logic         e3_session_bad;
  logic         e3_room;
  logic         e3_read_lost;
  logic         e3_rebase;
  logic         e3_slide;
  logic         e3_void;
  logic         e3_old;

  // CLEAR WALK
  logic [WALK_W-1:0] walk;

  assign clear_busy = (int'(walk) < DESTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk <= '0;
    end else if (clear_busy) begin
      walk <= walk + 1'b1;
    end
  end

  // E0 STATE READ
  // The normalize stage writes the flops at the end of this cycle, so its result is forwarded.
  logic         e0_n2_hit;
  logic         ctx_next_loaded;
  logic [5:0]   ctx_next_src;
  logic         e2_loads_ctx;
  logic         n1_load;
  logic         e3_commit;
  logic [INDEX_W-1:0] ev_index;
  logic [INDEX_W-1:0] n2_index;

  assign ev_index = ev_src[INDEX_W-1:0];
  assign n2_index = n2_src[INDEX_W-1:0];

  assign e0_n2_hit       = n2_valid && (n2_src == ev_src);
  assign e2_loads_ctx    = (e2_head && !e2_read_lost) || (e2_offer && e2_rebase);
  assign ctx_next_loaded = ctx_loaded || e2_loads_ctx;
  assign ctx_next_src    = e2_loads_ctx ? e2_src : ctx_src;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_head    <= 1'b0;
      e1_offer   <= 1'b0;
      e1_abort   <= 1'b0;
      e1_last    <= 1'b0;
      e1_foreign <= 1'b0;
    end else begin
      e1_head    <= ev_head;
      e1_offer   <= ev_offer;
      e1_abort   <= ev_abort;
      e1_last    <= ev_last;
      e1_foreign <= ev_foreign;
    end
    e1_src        <= ev_src;
    e1_seq        <= ev_seq;
    e1_path       <= ev_path;
    e1_session    <= ev_session;
    e1_rd_valid   <= e0_n2_hit ? 1'b1        : valid_q[ev_index];
    e1_rd_session <= e0_n2_hit ? n2_session  : session_q[ev_index];
    e1_rd_base    <= e0_n2_hit ? n2_base_new : base_q[ev_index];
    e1_rd_fresh   <= e0_n2_hit ? n2_fresh    : fresh_q[ev_index];
    e1_match_a    <= e1_offer && (e1_src == ev_src);
    e1_match_b    <= ctx_next_loaded && (ctx_next_src == ev_src);
    e1_match_n1   <= n1_load && (e3_src == ev_src);
    e1_match_n2   <= n1_valid && (n1_src == ev_src);
  end

  // E1 SNAPSHOT
  // Sources are taken youngest first: a re-base one stage ahead, the context, then the
  // normalize stages, then the flops and the macro.
  logic         use_a;
  logic         use_b;
  logic         use_n1;
  logic         use_n2;
  logic         pend_accept;
  logic         pend_bit;
  logic         snap_valid;
  logic [2:0]   snap_session;
  logic [11:0]  snap_base;
  logic [255:0] snap_bitmap;
  logic         snap_use_ram;
  logic         snap_pred;
  logic [2:0]   snap_pred_tag;
  logic         wr_hit;
  logic         park_hit;
  logic [2:0]   session_step;
  logic         e3_accept;
  logic         read_lost;

  assign use_a  = e1_match_a && e2_rebase;
  assign use_b  = !use_a && e1_match_b;
  assign use_n1 = !use_a && !use_b && e1_match_n1 && n1_valid;
  assign use_n2 = !use_a && !use_b && !use_n1 && e1_match_n2 && n2_valid;
  assign wr_hit   = wr_valid && (wr_src == e1_src);
  assign park_hit = park_valid && (park_src == e1_src);

  // The context head may be deciding in this very cycle
  assign pend_accept = (e3_head && !e3_read_lost) ? e3_accept : ctx_accept;
  assign pend_bit    = pend_accept && !ctx_aborted && !e2_abort && !(e1_abort && !e2_head);

  always_comb begin
    snap_use_ram   = 1'b0;
    snap_pred      = 1'b0;
    snap_pred_tag  = ctx_tag;
    if (use_a) begin
      snap_pred     = e2_slide;
      snap_pred_tag = tag_next;
    end else if (use_b) begin
      snap_pred     = pend_bit || ctx_slide || ctx_pred_valid;
      snap_pred_tag = (pend_bit || ctx_slide) ? ctx_tag : ctx_pred_tag;
    end else if (use_n1) begin
      snap_pred     = !n1_fresh;
      snap_pred_tag = n1_tag;
    end else if (use_n2) begin
      snap_pred     = !n2_fresh;
      snap_pred_tag = n2_tag;
    end
    if (use_a && e2_slide) begin
      snap_valid   = 1'b1;
      snap_session = e2_session;
      snap_base    = e2_snap_base;
      snap_bitmap  = e2_bitmap | slide_mask;
    end else if (use_a) begin
      snap_valid   = 1'b1;
      snap_session = e2_session;
      snap_base    = e2_seq;
      snap_bitmap  = '0;
    end else if (use_b) begin
      snap_valid   = ctx_valid;
      snap_session = ctx_session;
      snap_base    = ctx_base;
      snap_bitmap  = ctx_bitmap;
      if (pend_bit) begin
        snap_bitmap[ctx_offset] = 1'b1;
      end
    end else if (use_n1) begin
      snap_valid   = 1'b1;
      snap_session = n1_session;
      snap_base    = n1_base;
      snap_bitmap  = n1_bitmap;
    end else if (use_n2) begin
      snap_valid   = 1'b1;
      snap_session = n2_session;
      snap_base    = n2_base;
      snap_bitmap  = n2_bitmap;
    end else begin
      snap_valid   = e1_rd_valid;
      snap_session = e1_rd_session;
      snap_base    = e1_rd_base;
      if (e1_rd_fresh) begin
        snap_bitmap = '0;
      end else if (wr_hit) begin
        snap_bitmap = wr_bitmap;
      end else if (park_hit) begin
        snap_bitmap = park_bitmap;
      end else begin
        snap_bitmap  = '0;
        snap_use_ram = 1'b1;
      end
    end
  end

  assign session_step = e1_session - snap_session;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_head    <= 1'b0;
      e2_offer   <= 1'b0;
      e2_abort   <= 1'b0;
      e2_last    <= 1'b0;
      e2_foreign <= 1'b0;
    end else begin
      e2_head    <= e1_head;
      e2_offer   <= e1_offer;
      e2_abort   <= e1_abort;
      e2_last    <= e1_last;
      e2_foreign <= e1_foreign;
    end
    e2_src          <= e1_src;
    e2_seq          <= e1_seq;
    e2_path         <= e1_path;
    e2_session      <= e1_session;
    e2_snap_valid   <= snap_valid;
    e2_snap_session <= snap_session;
    e2_snap_base    <= snap_base;
    e2_fwd_bitmap   <= snap_bitmap;
    e2_pred_valid   <= snap_pred;
    e2_pred_tag     <= snap_pred_tag;
    e2_use_ram      <= snap_use_ram;
    e2_read_lost    <= snap_use_ram && read_lost;
    e2_offset       <= e1_seq - snap_base;
    e2_session_bad  <= !snap_valid || (snap_session != e1_session);
    e2_room         <= room_ok;
    e2_newer        <= !snap_valid || ((session_step != 3'd0) && !session_step[2]);
    e2_same         <= snap_valid && (session_step == 3'd0);
    e2_moved        <= (e1_seq != snap_base);
    e2_old          <= snap_valid && session_step[2];
  end

  // E2 BIT PICK
  // An offer in the stored session moves the base only when its start is 1 to 2047 ahead,
  // so a resent offer stays idempotent while a resync after discarded sequences lands.
  // Within the bitmap the offer slides: the bits below the start are set and the commit
  // normalization advances the base over them, which keeps the packets above the start.
  // A slide whose macro read was lost is dropped without an accept, and the sender offers again.
  assign e2_ahead  = e2_same && e2_moved && (!e2_offset[11] || e2_wraps_far);
  assign e2_slide  = e2_ahead && (e2_offset[11:8] == 4'd0) && !e2_read_lost;
  assign e2_void   = e2_ahead && (e2_offset[11:8] == 4'd0) && e2_read_lost;
  assign e2_rebase = (e2_newer || e2_ahead) && !e2_void;

  always_comb begin
    for (int b = 0; b < 256; b++) begin
      slide_mask[b] = (8'(b) < e2_offset[7:0]);
    end
  end

  assign e2_bitmap = e2_use_ram ? ram_rdata : e2_fwd_bitmap;

  // RUN BELOW THE OFFSET
  // A forwarded state whose base has not yet advanced over its leading set bits is classified from the
  // base after the advance. Only the forwarded bitmap is used, because a state from the flops or the
  // macro has bit 0 clear. A head 256 to 511 ahead is then in the window, and it loads the context
  // moved up so that its offset is 255.
  always_comb begin
    for (int b = 0; b < 256; b++) begin
      run_mask[b] = e2_fwd_bitmap[b] || (8'(b) > e2_offset[7:0]);
    end
  end

  assign e2_covered   = &run_mask;
  assign e2_wraps_in  = e2_covered && (e2_offset[11:8] == 4'd1);
  assign e2_wraps_far = e2_covered && (e2_offset[11:8] == 4'd8);
  assign wrap_bitmap  = (e2_fwd_bitmap >> e2_offset[7:0]) >> 1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_head    <= 1'b0;
      e3_offer   <= 1'b0;
      e3_last    <= 1'b0;
      e3_foreign <= 1'b0;
    end else begin
      e3_head    <= e2_head;
      e3_offer   <= e2_offer;
      e3_last    <= e2_last;
      e3_foreign <= e2_foreign;
    end
    e3_src         <= e2_src;
    e3_seq         <= e2_seq;
    e3_path        <= e2_path;
    e3_session     <= e2_session;
    e3_bit         <= e2_bitmap[e2_offset[7:0]] && (e2_offset[11:8] == 4'd0);
    e3_behind      <= e2_offset[11] && !e2_wraps_far;
    e3_far         <= (!e2_offset[11] && (e2_offset[10:8] != 3'd0) && !e2_wraps_in) || e2_wraps_far;
    e3_session_bad <= e2_session_bad;
    e3_room        <= e2_room;
    e3_read_lost   <= e2_read_lost;
    e3_rebase      <= e2_rebase;
    e3_slide       <= e2_offer && e2_slide;
    e3_void        <= e2_offer && e2_void;
    e3_old         <= e2_old;
  end

  // CONTEXT LOAD
  // A head that lost its read leaves the context alone, and its packet never commits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_open <= 1'b0;
    end else if (e2_loads_ctx) begin
      lost_open <= 1'b0;
    end else if (e3_head && e3_read_lost) begin
      lost_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_loaded  <= 1'b0;
      ctx_accept  <= 1'b0;
      ctx_aborted <= 1'b0;
      ctx_slide   <= 1'b0;
    end else begin
      if (e2_loads_ctx) begin
        ctx_loaded  <= 1'b1;
        ctx_accept  <= 1'b0;
        ctx_aborted <= 1'b0;
        ctx_slide   <= e2_offer && e2_slide;
      end else begin
        if (own_done) begin
          ctx_slide <= 1'b0;
        end
        if (e3_head && !e3_read_lost) begin
          ctx_accept <= e3_accept;
        end
        if (own_done) begin
          ctx_accept <= 1'b0;
        end
        if (e2_abort) begin
          ctx_aborted <= 1'b1;
        end
      end
    end
    if (e2_loads_ctx) begin
      ctx_src <= e2_src;
      ctx_tag <= tag_next;
      if (e2_head) begin
        ctx_valid   <= e2_snap_valid;
        ctx_session <= e2_snap_session;
        if (refresh_load) begin
          ctx_offset     <= e2_offset[7:0] - load_advance;
          ctx_pred_valid <= 1'b0;
        end else if (e2_wraps_in) begin
          ctx_offset     <= 8'd255;
          ctx_pred_valid <= e2_pred_valid;
        end else begin
          ctx_offset     <= e2_offset[7:0];
          ctx_pred_valid <= e2_pred_valid;
        end
      end else begin
        ctx_valid      <= 1'b1;
        ctx_session    <= e2_session;
        ctx_pred_valid <= 1'b0;
      end
      ctx_pred_tag <= e2_pred_tag;
    end else if (refresh_ctx) begin
      ctx_offset     <= ctx_offset - ctx_advance;
      ctx_pred_valid <= 1'b0;
    end else if (own_done) begin
      ctx_pred_valid <= 1'b0;
    end
  end

  // CONTEXT REFRESH
  // A context built on a commit that was still in the normalize stages holds the same state
  // as that commit's result, but on an older base. When the result comes out, the context
  // takes it and moves its own offset by the base difference, so that back-to-back packets
  // from one source never pile up an unshifted base.
  logic       refresh_ctx;
  logic       refresh_load;
  logic [7:0] ctx_advance;
  logic [7:0] load_advance;

  assign ctx_advance  = wr_base[7:0] - ctx_base[7:0];
  assign load_advance = wr_base[7:0] - e2_snap_base[7:0];

  assign refresh_ctx  = wr_new && ctx_loaded && ctx_pred_valid && (ctx_pred_tag == wr_tag);
  assign refresh_load = wr_new && e2_pred_valid && (e2_pred_tag == wr_tag);

  // The context's own commit comes out too. Its base may have moved by up to 256, which the old
  // base and bitmap cannot hold, so the context takes the result and its bit is no longer pending.
  logic own_done;

  assign own_done = wr_new && ctx_loaded && (ctx_tag == wr_tag) && !e2_loads_ctx;

  // CONTEXT BITMAP
  logic ctx_load;
  logic ctx_clk;

  assign ctx_load = e2_loads_ctx || refresh_ctx || own_done;

  lnk_icg u_ctx_icg (
    .clk     (clk),
    .en      (ctx_load),
    .test_en (scan_en),
    .gclk    (ctx_clk)
  );

  always_ff @(posedge ctx_clk) begin
    if (!e2_loads_ctx || (e2_head && refresh_load)) begin
      ctx_base   <= wr_base;
      ctx_bitmap <= wr_bitmap;
    end else if (e2_head && e2_wraps_in) begin
      ctx_base   <= e2_seq - 12'd255;
      ctx_bitmap <= wrap_bitmap;
    end else if (e2_head) begin
      ctx_base   <= e2_snap_base;
      ctx_bitmap <= e2_bitmap;
    end else if (e2_slide) begin
      ctx_base   <= e2_snap_base;
      ctx_bitmap <= e2_bitmap | slide_mask;
    end else begin
      ctx_base   <= e2_seq;
      ctx_bitmap <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_next <= '0;
    end else if (e2_loads_ctx) begin
      tag_next <= tag_next + 3'd1;
    end
  end

  // E3 DECISION
  logic e3_aborted;
  logic e3_dup;
  logic e3_checked;

  // Only an abort before the next head belongs to this packet
  assign e3_aborted = e2_abort || (!e2_head && e1_abort) || (!e2_head && !e1_head && ev_abort);
  assign e3_dup     = e3_bit || e3_behind;
  assign e3_checked = e3_head && !e3_read_lost && !e3_session_bad;
  assign e3_accept  = e3_head && !e3_session_bad && !e3_dup && !e3_far && e3_room && !e3_read_lost;
  assign e3_commit  = e3_last && ctx_accept && !ctx_aborted && !lost_open;
  assign n1_load    = e3_commit || (e3_offer && e3_rebase);

  assign pkt_drop   = e3_head && !e3_accept && !e3_aborted;
  assign pkt_commit = e3_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_valid        <= 1'b0;
      dup_valid         <= 1'b0;
      busy_valid        <= 1'b0;
      req_valid         <= 1'b0;
      accept_valid      <= 1'b0;
      evt_packets       <= 1'b0;
      evt_duplicates    <= 1'b0;
      evt_far_ahead     <= 1'b0;
      evt_busy_drops    <= 1'b0;
      evt_session_drops <= 1'b0;
    end else begin
      seen_valid        <= e3_checked || (e3_offer && !e3_old && !e3_void);
      dup_valid         <= e3_checked && e3_dup;
      busy_valid        <= e3_checked && !e3_dup && !e3_far && !e3_room;
      req_valid         <= e3_head && !e3_read_lost && e3_session_bad;
      accept_valid      <= e3_offer && !e3_old && !e3_void;
      evt_packets       <= e3_commit;
      evt_duplicates    <= e3_checked && e3_dup;
      evt_far_ahead     <= e3_checked && !e3_dup && e3_far;
      evt_busy_drops    <= e3_checked && !e3_dup && !e3_far && !e3_room;
      evt_session_drops <= (e3_head && !e3_read_lost && e3_session_bad) || (e3_offer && e3_old) || e3_foreign;
    end
    seen_src       <= e3_src;
    seen_path      <= e3_path;
    result_src     <= e3_src;
    result_seq     <= e3_seq;
    result_session <= e3_session;
    result_path    <= e3_path;
  end

  // N1 TRAILING ONES
  logic [255:0] n1_load_bitmap;
  logic [15:0]  group_full;
  logic [3:0]   group_ones [16];
  logic [8:0]   n1_run;

  always_comb begin
    n1_load_bitmap             = ctx_bitmap;
    n1_load_bitmap[ctx_offset] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n1_valid <= 1'b0;
    end else begin
      n1_valid <= n1_load;
    end
    n1_src     <= e3_src;
    n1_tag     <= ctx_tag;
    n1_fresh   <= !(e3_commit || e3_slide);
    n1_commit  <= e3_commit;
    n1_session <= e3_commit ? ctx_session : e3_session;
    n1_base    <= (e3_commit || e3_slide) ? ctx_base : e3_seq;
    if (e3_commit) begin
      n1_bitmap <= n1_load_bitmap;
    end else if (e3_slide) begin
      n1_bitmap <= ctx_bitmap;
    end else begin
      n1_bitmap <= '0;
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_full[g] = &n1_bitmap[16*g +: 16];
      group_ones[g] = 4'd15;
      for (int b = 15; b >= 0; b--) begin
        if (!n1_bitmap[16*g + b]) begin
          group_ones[g] = 4'(b);
        end
      end
    end
    n1_run = 9'd256;
    for (int g = 15; g >= 0; g--) begin
      if (!group_full[g]) begin
        n1_run = {1'b0, 4'(g), group_ones[g]};
      end
    end
  end

  // N2 SHIFT AND WRITE BACK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n2_valid <= 1'b0;
    end else begin
      n2_valid <= n1_valid;
    end
    n2_src     <= n1_src;
    n2_tag     <= n1_tag;
    n2_fresh   <= n1_fresh;
    n2_commit  <= n1_commit;
    n2_session <= n1_session;
    n2_base    <= n1_base;
    n2_bitmap  <= n1_bitmap;
    n2_shift   <= n1_run;
  end

  // The shift is split: whole groups of 16 here, the rest on the way out of the pending write
  assign n2_bitmap_coarse = n2_bitmap >> {n2_shift[8:4], 4'd0};
  assign n2_base_new   = n2_base + 12'(n2_shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      fresh_q <= '0;
      for (int s = 0; s < DESTS; s++) begin
        base_q[s]    <= '0;
        session_q[s] <= '0;
      end
    end else if (n2_valid) begin
      valid_q[n2_index]   <= 1'b1;
      fresh_q[n2_index]   <= n2_fresh;
      base_q[n2_index]    <= n2_base_new;
      session_q[n2_index] <= n2_session;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= n2_valid && n2_commit;
    end
    commit_src <= n2_src;
  end

  always_comb begin
    for (int s = 0; s < DESTS; s++) begin
      base_table[12*s +: 12]  = base_q[s];
      session_table[3*s +: 3] = session_q[s];
    end
  end

  // MACRO PORT
  // Every head and offer reads in E1, whether or not it takes the data, and a pending write
  // waits. A write that meets a newer one while a read holds the port is parked, and the
  // parked write goes first at the next free cycle. Only a third write before then takes the
  // port from a read: a head then drops its packet and an offer is dropped without a reply,
  // and the sender repeats either.
  logic wr_load;
  logic wr_write;
  logic park_write;
  logic park_load;
  logic conflict;
  logic e1_read;

  assign wr_load    = n2_valid && !n2_fresh;
  assign e1_read    = e1_head || e1_offer;
  assign conflict   = wr_valid && wr_load && (wr_src != n2_src);
  assign read_lost  = park_valid && conflict;
  assign park_write = park_valid && (!e1_read || conflict);
  assign park_load  = conflict && (park_valid || e1_read);
  assign wr_write   = !park_valid && wr_valid && !e1_read;

  always_comb begin
    ram_ce    = 1'b0;
    ram_we    = 1'b0;
    ram_addr  = e1_src;
    ram_wdata = wr_bitmap;
    if (clear_busy) begin
      ram_ce    = 1'b1;
      ram_we    = 1'b1;
      ram_addr  = 6'(walk);
      ram_wdata = '0;
    end else if (park_write) begin
      ram_ce    = 1'b1;
      ram_we    = 1'b1;
      ram_addr  = park_src;
      ram_wdata = park_bitmap;
    end else if (wr_write) begin
      ram_ce   = 1'b1;
      ram_we   = 1'b1;
      ram_addr = wr_src;
    end else if (e1_read) begin
      ram_ce = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
    end else if (park_load) begin
      park_valid <= 1'b1;
    end else if (park_write) begin
      park_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (park_load) begin
      park_src    <= wr_src;
      park_bitmap <= wr_bitmap;
    end
  end

  assign wr_bitmap = wr_coarse >> wr_fine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (wr_load) begin
      wr_valid <= 1'b1;
    end else if (wr_write) begin
      wr_valid <= 1'b0;
    end
    if (!rst_n) begin
      wr_new <= 1'b0;
    end else begin
      wr_new <= wr_load;
    end
  end

  logic wr_clk;

  lnk_icg u_wr_icg (
    .clk     (clk),
    .en      (wr_load),
    .test_en (scan_en),
    .gclk    (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_src    <= n2_src;
    wr_coarse <= n2_bitmap_coarse;
    wr_fine   <= n2_shift[3:0];
    wr_tag    <= n2_tag;
    wr_base   <= n2_base_new;
  end

endmodule
