// Receive lane: alignment-marker lock and the write side of the lane's elastic buffer.
module lnk_lane_rx (
  input  logic         clk,                // rx_clk of this lane
  input  logic         rst_n,              // lane reset, synchronized to clk
  input  logic         scan_en,
  input  logic [63:0]  rx_data,
  input  logic         rx_valid,
  input  logic [15:0]  am_interval,        // core_clk register, static while enabled
  input  logic         core_rst_n,         // core reset level, synchronized to core_clk
  input  logic [3:0]   rd_gray,            // core-side read pointer
  output logic [3:0]   wr_gray,
  output logic [519:0] words,              // eight entries of {marker, data}
  output logic         locked
);

  import lnk_pkg::AM_WORD;

  // CROSSINGS INTO THE LANE CLOCK
  logic [3:0]  rd_gray_sync;
  logic        core_up;
  logic [15:0] interval_sync;

  lnk_sync #(.WIDTH(4)) u_rd_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  lnk_sync #(.WIDTH(1)) u_core_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  lnk_sync #(.WIDTH(16)) u_interval_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (am_interval),
    .q     (interval_sync)
  );

  // The buffer is flushed while either side is in reset
  logic active;
  assign active = rst_n && core_up;

  // INPUT REGISTER AND MARKER COMPARE
  logic [63:0] data_in;
  logic        valid_in;
  logic [63:0] data_q;
  logic        valid_q;
  logic        is_marker;
  logic [15:0] last_position;

  always_ff @(posedge clk) begin
    data_in   <= rx_data;
    valid_in  <= rx_valid;
    data_q    <= data_in;
    valid_q   <= valid_in;
    is_marker <= (data_in == AM_WORD);
    if (!rst_n) begin
      last_position <= 16'd0;
    end else begin
      last_position <= interval_sync - 16'd1;
    end
  end

  // MARKER SEARCH AND LOCK
  logic [15:0] left;                   // valid words to the next expected marker
  logic        candidate;              // a marker was seen while searching
  logic        missed;                 // the previous expected marker was missing
  logic        at_expected;
  logic        write_word;
  logic        buffer_full;
  logic        overflow;

  assign at_expected = (left == 16'd0);
  assign write_word  = active && valid_q && (locked || (candidate && at_expected && is_marker));
  assign overflow    = write_word && buffer_full;

  always_ff @(posedge clk) begin
    if (!active) begin
      left      <= 16'd0;
      candidate <= 1'b0;
      missed    <= 1'b0;
      locked    <= 1'b0;
    end else if (valid_q) begin
      if (locked) begin
        if (at_expected) begin
          left   <= last_position;
          missed <= !is_marker;
          if ((!is_marker && missed) || overflow) begin
            locked    <= 1'b0;
            candidate <= 1'b0;
          end
        end else begin
          left <= left - 16'd1;
          if (overflow) begin
            locked    <= 1'b0;
            candidate <= 1'b0;
          end
        end
      end else if (is_marker) begin
        left      <= last_position;
        candidate <= 1'b1;
        missed    <= 1'b0;
        if (candidate && at_expected && !overflow) begin
          locked <= 1'b1;
        end
      end else if (candidate && at_expected) begin
        candidate <= 1'b0;
      end else if (candidate) begin
        left <= left - 16'd1;
      end
    end
  end

  // WRITE SIDE OF THE ELASTIC BUFFER
  logic [3:0] wr_bin;
  logic [3:0] wr_bin_next;

  assign buffer_full = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
  assign wr_bin_next = wr_bin + 4'd1;

  // In lock the marker flag follows the expected position, so that a corrupted marker
  // still aligns the lanes
  logic       write_entry;
  logic [7:0] entry_load;

  assign write_entry = write_word && !buffer_full;

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry;

    assign entry_load[e]     = write_entry && (wr_bin[2:0] == 3'(e));
    assign words[65*e +: 65] = entry;

    lnk_icg u_icg (
      .clk     (clk),
      .en      (entry_load[e]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {at_expected, data_q};
    end
  end

  // wr_gray drives the core-side synchronizer straight from this register
  always_ff @(posedge clk) begin
    if (!active) begin
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
    end else if (write_entry) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

endmodule
