// Lane deskew: holds each lane at its marker until all four have one, then assembles flits.
module lnk_deskew (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  am_interval,        // static while the port runs
  input  logic [3:0]   word_valid,
  input  logic [259:0] words,              // lane i at [65i+64:65i]
  input  logic [3:0]   locked,
  output logic [3:0]   space,
  output logic         flit_valid,
  output logic [255:0] flit,
  output logic         flit_tag,           // alignment the flit was assembled under
  output logic         flit_alt_valid,     // flit_alt holds the flit under the other grouping
  output logic [255:0] flit_alt,
  input  logic         check_valid,        // a flit that passed its CRC under one grouping only
  input  logic         check_good,         // that grouping was the one of flit
  input  logic         check_tag,
  output logic         aligned
);

  // Sixteen words of skew, verdict and crossing, and up to 20 more that a lane of the other grouping
  // keeps behind its head, so that a flit can still be assembled as that grouping has it.
  localparam int DEPTH = 32;

  // LANE FIFOS
  logic [64:0] head [4];
  logic [63:0] alt_head [4];               // the word one interval behind the head
  logic [5:0]  wr_ptr [4];
  logic [5:0]  rd_ptr [4];
  logic [5:0]  count [4];
  logic [6:0]  kept [4];                   // count and the words kept behind the head
  logic [3:0]  head_valid;
  logic [3:0]  head_marker;
  logic [3:0]  pop;
  logic [3:0]  pop_two;                    // pop two words, only while moving a lane
  logic [3:0]  deep;                       // four words or more in the cycle before
  logic [3:0]  skip;                       // drop the head and every word behind it
  logic        flush;
  logic [3:0]  stale;
  logic [4:0]  interval;
  logic        checking;                   // two groupings are legal, and no flit has settled them
  logic        moving;                     // the lanes of other drop one interval
  logic [4:0]  move_left;
  logic [3:0]  other;                      // lanes whose marker differs between the groupings
  logic        settled;                    // a grouping is settled by the content check
  logic        switch_lanes;               // and it is the other one
  logic        tag;

  assign flush = !(&locked);

  // A marker with 13 words behind it is older than any legal skew plus the verdict delay.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      count[i]       = wr_ptr[i] - rd_ptr[i];
      head_valid[i]  = (wr_ptr[i] != rd_ptr[i]);
      head_marker[i] = head[i][64];
      stale[i]       = head_valid[i] && head_marker[i] && (count[i] >= 6'd14);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_fifo
    logic [64:0] entry [DEPTH];

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [64:0] data;

      assign entry[e] = data;

      lnk_icg u_icg (
        .clk     (clk),
        .en      (word_valid[i] && (wr_ptr[i][4:0] == 5'(e))),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= words[65*i +: 65];
      end
    end

    assign head[i]     = entry[rd_ptr[i][4:0]];
    assign alt_head[i] = entry[5'(rd_ptr[i][4:0] - interval)][63:0];
  end

  // Three words can be on their way: the lag of this flag, the pop and the lane read register
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n || flush) begin
        space[i] <= 1'b1;
        deep[i]  <= 1'b0;
      end else begin
        space[i] <= (kept[i] <= 7'(DEPTH - 4));
        deep[i]  <= (count[i] >= 6'd4);
      end
    end
  end

  // A skipped lane keeps only the word written in the same cycle. It held no second marker,
  // because markers are at least 16 words apart.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n || flush) begin
        wr_ptr[i] <= 6'd0;
        rd_ptr[i] <= 6'd0;
      end else begin
        if (word_valid[i]) begin
          wr_ptr[i] <= wr_ptr[i] + 6'd1;
        end
        if (skip[i]) begin
          rd_ptr[i] <= wr_ptr[i];
        end else if (switch_lanes && other[i]) begin
          rd_ptr[i] <= rd_ptr[i] + {5'd0, pop[i]} - {1'b0, interval};
        end else if (pop[i]) begin
          rd_ptr[i] <= rd_ptr[i] + {4'd0, pop_two[i], !pop_two[i]};
        end
      end
    end
  end

  // MARKER GROUP VERDICT
  // Once all four lanes hold a marker, the word counts behind the markers give their arrival
  // order. Markers of one interval arrive together, so the widest gap on the circle of one
  // interval must lie between two intervals. A gap inside the group wider than the gap ahead of
  // it means the lanes above that gap hold markers of the interval before, and they are dropped
  // unless the group is short enough to be taken as it is.
  // The counts are registered, and the verdict a cycle later, to keep the comparisons off the
  // pointer paths.
  logic [3:0] snap [4];
  logic [3:0] oldest;
  logic [3:0] youngest;
  logic [3:0] older [4];
  logic [3:0] far [4];
  logic [3:0] wide;
  logic [3:0] drop;
  logic [3:0] drop_r;
  logic       accept_r;
  logic       short;
  logic [3:0] near [4];
  logic [3:0] cut;
  logic [3:0] later;
  logic [3:0] later_r;
  logic       later_ok_r;
  logic       all_hold;
  logic       held;
  logic       judged;
  logic       verdict;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      snap[i] <= count[i][3:0];
    end
  end

  // The sum compared below is at most 26, so every interval from 31 up acts alike.
  assign interval = (am_interval[15:5] != '0) ? 5'd31 : am_interval[4:0];

  always_comb begin
    oldest   = snap[0];
    youngest = snap[0];
    for (int i = 1; i < 4; i++) begin
      if (snap[i] > oldest) begin
        oldest = snap[i];
      end
      if (snap[i] < youngest) begin
        youngest = snap[i];
      end
    end
  end

  // far: the gap from lane j up to lane k is wider than the gap ahead of the oldest lane
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        older[j][k] = snap[k] > snap[j];
        far[j][k]   = ({1'b0, snap[k] - youngest} + {1'b0, oldest - snap[j]}) > interval;
      end
      wide[j] = (|far[j]) && !(|(older[j] & ~far[j]));
    end
    for (int k = 0; k < 4; k++) begin
      drop[k] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        drop[k] = drop[k] | (wide[j] && far[j][k]);
      end
    end
  end

  // A group that spans 10 words or fewer is taken even when a gap inside it is wider, because
  // the content check below keeps both groupings until a flit settles them. From AM_INTERVAL 21
  // up such a group has no wider gap inside, so the verdict is unchanged there.
  assign short = (oldest - youngest) <= 4'd10;

  always_ff @(posedge clk) begin
    drop_r   <= drop;
    accept_r <= !(|wide) || short;
  end

  // ALTERNATE GROUPING
  // A gap inside the group of AM_INTERVAL - 10 words or more also leaves a legal span when the
  // lanes above it move one interval on. Two such gaps would span more than 10 words.
  always_comb begin
    later = 4'b0000;
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        near[j][k] = older[j][k] && (({1'b0, snap[k] - snap[j]} + 5'd10) < interval);
      end
      cut[j] = (|older[j]) && !(|near[j]);
      if (cut[j]) begin
        later = later | older[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    later_r    <= later;
    later_ok_r <= |cut;
  end

  // ALIGNMENT
  logic all_valid;
  logic all_marker;
  logic no_marker;
  logic mixed;
  logic move_pop;
  logic move_two;

  assign all_valid  = &head_valid;
  assign all_marker = &head_marker;
  assign no_marker  = ~|head_marker;
  assign all_hold   = all_valid && all_marker;
  assign mixed      = all_valid && !all_marker && !no_marker;
  assign move_pop   = &(head_valid | ~other);

  // A moving lane drops two words a cycle while it holds enough, because one a cycle would
  // keep the other lanes waiting long enough to fill their FIFOs and elastic buffers.
  assign move_two   = moving && (move_left >= 5'd2) && (&(deep | ~other));
  assign pop_two    = move_two ? other : 4'b0000;

  // held and judged follow one unbroken stretch of all four markers at the heads
  assign verdict = !aligned && judged && all_hold;

  // While searching, data ahead of a marker is drained, and a lane leaves its marker only on a
  // verdict or when the marker is stale.
  always_comb begin
    skip = 4'b0000;
    if (aligned && moving) begin
      pop = (move_pop || move_two) ? other : 4'b0000;
    end else if (aligned && !mixed) begin
      pop = (all_valid) ? 4'b1111 : 4'b0000;
    end else if (verdict && accept_r) begin
      pop = 4'b1111;
    end else if (verdict) begin
      pop  = 4'b0000;
      skip = drop_r;
    end else begin
      pop  = head_valid & ~head_marker;
      skip = stale;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      held   <= 1'b0;
      judged <= 1'b0;
    end else begin
      held   <= !aligned && all_hold && !(|pop) && !(|skip);
      judged <= held && !aligned && all_hold && !(|pop) && !(|skip);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      aligned <= 1'b0;
    end else if (verdict && accept_r) begin
      aligned <= 1'b1;
    end else if (aligned && !moving && mixed) begin
      aligned <= 1'b0;
    end
  end

  // CONTENT CHECK
  // Markers carry no number, so below AM_INTERVAL 21 the marker timing can leave two legal
  // groupings. The verdict then takes the one in which the lanes of other hold the younger
  // markers: those lanes drop one interval, marker included, while the rest hold, and keep the
  // interval's words behind their heads. Every flit is then assembled under both groupings, and
  // the flit check delivers the one whose CRC passes, the verdict's first.
  // A flit that passes under one grouping only speaks for that grouping. Flits that are alike
  // under both, such as idle flits of constant content, pass under both and say nothing. A wrong
  // grouping shows in two flits for every flit that differs from the one an interval before or
  // after it on the lanes of other, and each speaks for the right grouping; a corrupted word
  // speaks once for each grouping, in two flits an interval apart. So two flits in a row that
  // speak for the same grouping settle it: under the verdict's, the check ends; under the other,
  // the lanes of other step back one interval to the kept words, and the check ends.
  logic result;
  logic spoken;                            // a flit has spoken since the verdict
  logic spoke_for_flit;                    // and it spoke for the verdict's grouping

  assign result       = checking && !moving && check_valid && (check_tag == tag);
  assign settled      = result && spoken && (spoke_for_flit == check_good);
  assign switch_lanes = settled && !check_good;

  // The tag tells the results of this alignment from those of flits still in the flit check.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= 1'b0;
    end else if (verdict && accept_r) begin
      tag <= !tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      checking <= 1'b0;
      moving   <= 1'b0;
      spoken   <= 1'b0;
    end else if (verdict && accept_r) begin
      checking  <= later_ok_r;
      moving    <= later_ok_r;
      spoken    <= 1'b0;
      move_left <= interval;
      other     <= later_r;
    end else if (aligned && !moving && mixed) begin
      checking <= 1'b0;
    end else if (moving) begin
      if (move_two) begin
        move_left <= move_left - 5'd2;
        if (move_left == 5'd2) begin
          moving <= 1'b0;
        end
      end else if (move_pop) begin
        move_left <= move_left - 5'd1;
        if (move_left == 5'd1) begin
          moving <= 1'b0;
        end
      end
    end else if (settled) begin
      checking <= 1'b0;
    end else if (result) begin
      spoken         <= 1'b1;
      spoke_for_flit <= check_good;
    end
  end

  // The lanes of other keep the words that they dropped in the move, then a whole interval.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      kept[i] = {1'b0, count[i]};
      if (checking && other[i]) begin
        kept[i] = kept[i] + {2'b00, (moving ? interval - move_left : interval)};
      end
    end
  end

  // FLIT OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      flit_valid     <= 1'b0;
      flit_alt_valid <= 1'b0;
    end else begin
      flit_valid     <= aligned && !moving && all_valid && no_marker;
      flit_alt_valid <= checking;
    end
    flit_tag <= tag;
    for (int i = 0; i < 4; i++) begin
      flit[64*i +: 64]     <= head[i][63:0];
      flit_alt[64*i +: 64] <= other[i] ? alt_head[i] : head[i][63:0];
    end
  end

endmodule
