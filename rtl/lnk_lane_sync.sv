// Core-side read half of one lane's elastic buffer, with its synchronizers.
module lnk_lane_sync (
  input  logic         clk,                // core_clk
  input  logic         rst_n,              // core reset, synchronized
  input  logic         lane_rst_n,         // lane reset level from the lane clock
  input  logic [3:0]   wr_gray,
  input  logic [519:0] words,
  input  logic         lane_locked,
  output logic [3:0]   rd_gray,
  input  logic         space,              // deskew has room for the words in flight
  output logic         word_valid,
  output logic [64:0]  word,
  output logic         locked
);

  // CROSSINGS INTO THE CORE CLOCK
  logic [3:0] wr_gray_sync;
  logic       lane_up;
  logic       locked_sync;

  lnk_sync #(.WIDTH(4)) u_wr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  lnk_sync #(.WIDTH(1)) u_lane_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lane_rst_n),
    .q     (lane_up)
  );

  lnk_sync #(.WIDTH(1)) u_locked_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lane_locked),
    .q     (locked_sync)
  );

  logic active;
  assign active = rst_n && lane_up;
  assign locked = active && locked_sync;

  // READ POINTER
  logic [3:0] rd_bin;
  logic [3:0] rd_bin_next;
  logic       empty;
  logic       pop;

  assign empty       = (rd_gray == wr_gray_sync);
  assign pop         = active && !empty && space;
  assign rd_bin_next = rd_bin + 4'd1;

  // rd_gray drives the lane-side synchronizer straight from this register
  always_ff @(posedge clk) begin
    if (!active) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // WORD READ
  // An entry is stable from the lane edge that advanced wr_gray, at least two core edges
  // before the synchronized pointer shows it.
  always_ff @(posedge clk) begin
    if (!active) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pop;
    end
    word <= words[rd_bin[2:0]*65 +: 65];
  end

endmodule
