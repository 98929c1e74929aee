`timescale 1ns/1ps
module lnk_port_xcheck_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;
  logic [3:0] rx_clk = '0;

  always #0.37 core_clk = !core_clk;
  always #5.0  apb_clk  = !apb_clk;
  always #0.49985 rx_clk[0] = !rx_clk[0];
  always #0.50005 rx_clk[1] = !rx_clk[1];
  always #0.49990 rx_clk[2] = !rx_clk[2];
  always #0.50010 rx_clk[3] = !rx_clk[3];

  // STIMULUS
  logic         core_rst_n   = 1'b0;
  logic [3:0]   rx_rst_n     = '0;
  logic         apb_rst_n    = 1'b0;
  logic         apb_psel     = 1'b0;
  logic         apb_penable  = 1'b0;
  logic         apb_pwrite   = 1'b0;
  logic [11:0]  apb_paddr    = '0;
  logic [31:0]  apb_pwdata   = '0;
  logic [255:0] fab_in_data  = '0;
  logic [5:0]   fab_in_chip  = '0;
  logic [3:0]   fab_in_len   = '0;
  logic         fab_in_valid = 1'b0;
  logic         fab_out_ready = 1'b1;
  logic         phy_tx_ready = 1'b1;
  logic [63:0]  rx_data [4];
  logic [3:0]   rx_valid     = '0;

  // OUTPUTS
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         fab_in_ready;
  logic [255:0] fab_out_data;
  logic [5:0]   fab_out_chip;
  logic [3:0]   fab_out_len;
  logic         fab_out_valid;
  logic [255:0] phy_tx_data;
  logic         phy_tx_valid;
  logic [12:0]  scan_out;

  initial begin
    for (int i = 0; i < 4; i++) begin
      rx_data[i] = '0;
    end
  end

  lnk_port dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_rst_n3     (rx_rst_n[3]),
    .rx_data0      (rx_data[0]),
    .rx_data1      (rx_data[1]),
    .rx_data2      (rx_data[2]),
    .rx_data3      (rx_data[3]),
    .rx_valid0     (rx_valid[0]),
    .rx_valid1     (rx_valid[1]),
    .rx_valid2     (rx_valid[2]),
    .rx_valid3     (rx_valid[3]),
    .phy_tx_data   (phy_tx_data),
    .phy_tx_valid  (phy_tx_valid),
    .phy_tx_ready  (phy_tx_ready),
    .fab_in_data   (fab_in_data),
    .fab_in_chip   (fab_in_chip),
    .fab_in_len    (fab_in_len),
    .fab_in_valid  (fab_in_valid),
    .fab_in_ready  (fab_in_ready),
    .fab_out_data  (fab_out_data),
    .fab_out_chip  (fab_out_chip),
    .fab_out_len   (fab_out_len),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (fab_out_ready),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (13'b0),
    .scan_out      (scan_out)
  );

  // CHECK
  // Handshake outputs are gated by their synchronized resets, so they are checked from the start.
  logic checking = 1'b0;
  int   unknown_cycles = 0;
  int   checked_cycles = 0;

  always @(posedge core_clk) begin
    if (checking) begin
      checked_cycles++;
    end
    if (checking && $isunknown({fab_in_ready, fab_out_valid, phy_tx_valid, apb_pready, apb_pslverr})) begin
      if (unknown_cycles < 10) begin
        $display("%0t unknown control output: fab_in_ready %b fab_out_valid %b phy_tx_valid %b apb_pready %b apb_pslverr %b",
                 $realtime, fab_in_ready, fab_out_valid, phy_tx_valid, apb_pready, apb_pslverr);
      end
      unknown_cycles++;
    end
  end

  // APB ACCESS
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] data, output logic error);
    int waited;
    @(posedge apb_clk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= wdata;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100);
    data  = apb_prdata;
    error = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    if (waited >= 100) begin
      $display("APB access to %h never completed", address);
      unknown_cycles++;
    end
  endtask

  // SEQUENCE
  logic [31:0] read_data;
  logic        read_error;

  initial begin
    #12;
    checking = 1'b1;
    #60;
    core_rst_n = 1'b1;
    rx_rst_n   = '1;
    apb_rst_n  = 1'b1;

    repeat (400) @(posedge core_clk);
    apb_access(1'b0, 12'h000, '0, read_data, read_error);
    if (read_error !== 1'b0 || read_data !== 32'h4C4E_4B01) begin
      $display("ID read gave %h, pslverr %b", read_data, read_error);
      unknown_cycles++;
    end

    // The enable lets the registers behind fab_in_ready and phy_tx_valid reach the ports
    apb_access(1'b1, 12'h008, 32'h0000_0005, read_data, read_error);
    apb_access(1'b1, 12'h004, 32'h0000_0011, read_data, read_error);
    if (read_error !== 1'b0) begin
      $display("CTRL write gave pslverr %b", read_error);
      unknown_cycles++;
    end
    repeat (2000) @(posedge core_clk);

    if (unknown_cycles != 0) begin
      $error("XCHECK FAIL: %0d cycles with a problem", unknown_cycles);
    end else begin
      $display("XCHECK PASS: %0d core cycles checked, fab_in_ready %b at the end", checked_cycles, fab_in_ready);
    end
    $finish;
  end

endmodule
