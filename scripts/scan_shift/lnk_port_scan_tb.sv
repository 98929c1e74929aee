// Scan shift through every chain of the netlist, from scan_in[k] to scan_out[k].
module lnk_port_scan_tb;

  `include "chains.svh"

  localparam int CHECKED = 128;          // bits compared at each scan output
  localparam int REPORTED = 5;           // mismatches printed for each chain

  // CLOCKS
  // Every domain shifts at 10 ns from one clock, since each chain stays in its own domain.
  logic clock = 1'b0;
  always #5 clock = ~clock;

  // DESIGN
  // The functional inputs are held at zero and the resets asserted: in shift, scan_mode must keep every
  // internal reset released and scan_en every scan flop on its scan input.
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  lnk_port dut (
    .rx_clk0       (clock),
    .rx_clk1       (clock),
    .rx_clk2       (clock),
    .rx_clk3       (clock),
    .rx_rst_n0     (1'b0),
    .rx_rst_n1     (1'b0),
    .rx_rst_n2     (1'b0),
    .rx_rst_n3     (1'b0),
    .rx_data0      (64'd0),
    .rx_data1      (64'd0),
    .rx_data2      (64'd0),
    .rx_data3      (64'd0),
    .rx_valid0     (1'b0),
    .rx_valid1     (1'b0),
    .rx_valid2     (1'b0),
    .rx_valid3     (1'b0),
    .phy_tx_data   (),
    .phy_tx_valid  (),
    .phy_tx_ready  (1'b0),
    .fab_in_data   (256'd0),
    .fab_in_chip   (6'd0),
    .fab_in_len    (4'd0),
    .fab_in_valid  (1'b0),
    .fab_in_ready  (),
    .fab_out_data  (),
    .fab_out_chip  (),
    .fab_out_len   (),
    .fab_out_valid (),
    .fab_out_ready (1'b0),
    .apb_clk       (clock),
    .apb_rst_n     (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .core_clk      (clock),
    .core_rst_n    (1'b0),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN
  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) result = LENGTH[chain];
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + CHECKED;

  bit sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];

  // SHIFT AND COMPARE
  // The bit driven before rising edge n + 1 leaves chain k after LENGTH[k] edges, inverted once for each
  // inverting stage (every SDFH passes its scan input to QN inverted).
  initial begin
    foreach (sent[chain, cycle]) sent[chain][cycle] = 1'($urandom);
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent[chain][0];

    for (int edge_count = 1; edge_count < CYCLES; edge_count++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = edge_count - LENGTH[chain];
        if (index >= 0 && index < CHECKED) begin
          automatic logic expected = sent[chain][index] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED)
              $display("chain %0d: bit %0d out as %b, expected %b (edge %0d)", chain, index, scan_out[chain], expected, edge_count);
          end
        end
        scan_in[chain] = sent[chain][edge_count];
      end
    end

    // VERDICT
    begin
      automatic int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit good = mismatches[chain] == 0 && compared[chain] == CHECKED;
        $display("  %-5s chain %-11d %5d flops, %s, %0d of %0d bits wrong", good ? "ok" : "FAIL", chain, LENGTH[chain],
                 INVERTED[chain] ? "inverting" : "not inverting", mismatches[chain], compared[chain]);
        if (!good) failed++;
      end
      if (failed != 0) begin
        $error("scan_shift: FAIL (%0d of %0d chains)", failed, CHAINS);
      end else begin
        $display("scan_shift: PASS (%0d chains, %0d bits each)", CHAINS, CHECKED);
      end
    end
    $finish;
  end

endmodule
