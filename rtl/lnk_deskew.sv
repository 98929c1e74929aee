// Lane deskew: holds each lane at its marker until all four have one, then assembles flits.
module lnk_deskew (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   word_valid,
  input  logic [259:0] words,              // lane i at [65i+64:65i]
  input  logic [3:0]   locked,
  output logic [3:0]   space,
  output logic         flit_valid,
  output logic [255:0] flit,
  output logic         aligned
);

  localparam int DEPTH = 16;

  // LANE FIFOS
  logic [64:0] head [4];
  logic [4:0]  wr_ptr [4];
  logic [4:0]  rd_ptr [4];
  logic [4:0]  count [4];
  logic [3:0]  head_valid;
  logic [3:0]  head_marker;
  logic [3:0]  pop;
  logic        flush;
  logic [3:0]  full;

  assign flush = !(&locked);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      count[i]       = wr_ptr[i] - rd_ptr[i];
      head_valid[i]  = (wr_ptr[i] != rd_ptr[i]);
      head_marker[i] = head[i][64];
      full[i]        = (count[i] >= 5'd14);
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
        .en      (word_valid[i] && (wr_ptr[i][3:0] == 4'(e))),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= words[65*i +: 65];
      end
    end

    assign head[i] = entry[rd_ptr[i][3:0]];
  end

  // Three words can be on their way: the lag of this flag, the pop and the lane read register
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n || flush) begin
        space[i] <= 1'b1;
      end else begin
        space[i] <= (count[i] <= 5'd12);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n || flush) begin
        wr_ptr[i] <= 5'd0;
        rd_ptr[i] <= 5'd0;
      end else begin
        if (word_valid[i]) begin
          wr_ptr[i] <= wr_ptr[i] + 5'd1;
        end
        if (pop[i]) begin
          rd_ptr[i] <= rd_ptr[i] + 5'd1;
        end
      end
    end
  end

  // ALIGNMENT
  logic all_valid;
  logic all_marker;
  logic no_marker;

  assign all_valid  = &head_valid;
  assign all_marker = &head_marker;
  assign no_marker  = ~|head_marker;

  // While searching, data ahead of a marker is drained. A lane that has filled up behind
  // its marker holds a marker the other lanes have already passed, so it is dropped too.
  always_comb begin
    if (aligned && !(all_valid && !all_marker && !no_marker)) begin
      pop = (all_valid) ? 4'b1111 : 4'b0000;
    end else if (all_valid && all_marker) begin
      pop = 4'b1111;
    end else begin
      pop = head_valid & (~head_marker | full);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      aligned <= 1'b0;
    end else if (all_valid && all_marker) begin
      aligned <= 1'b1;
    end else if (all_valid && !no_marker) begin
      aligned <= 1'b0;
    end
  end

  // FLIT OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= aligned && all_valid && no_marker;
    end
    for (int i = 0; i < 4; i++) begin
      flit[64*i +: 64] <= head[i][63:0];
    end
  end

endmodule
