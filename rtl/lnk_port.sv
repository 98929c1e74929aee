// Fabric link port with end-to-end retry.
module lnk_port
  import lnk_pkg::*;
#(
  parameter int DESTS = 32
) (
  // LANES
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic [63:0]  rx_data0,
  input  logic [63:0]  rx_data1,
  input  logic [63:0]  rx_data2,
  input  logic [63:0]  rx_data3,
  input  logic         rx_valid0,
  input  logic         rx_valid1,
  input  logic         rx_valid2,
  input  logic         rx_valid3,

  // PHY TRANSMIT
  output logic [255:0] phy_tx_data,
  output logic         phy_tx_valid,
  input  logic         phy_tx_ready,

  // INJECTION
  input  logic [255:0] fab_in_data,
  input  logic [5:0]   fab_in_chip,
  input  logic [3:0]   fab_in_len,
  input  logic         fab_in_valid,
  output logic         fab_in_ready,

  // DELIVERY
  output logic [255:0] fab_out_data,
  output logic [5:0]   fab_out_chip,
  output logic [3:0]   fab_out_len,
  output logic         fab_out_valid,
  input  logic         fab_out_ready,

  // APB
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // CORE
  input  logic         core_clk,
  input  logic         core_rst_n,

  // TEST
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic       core_reset_n;
  logic       apb_reset_n;
  logic [3:0] lane_clk;
  logic [3:0] lane_reset_in_n;
  logic [3:0] lane_reset_n;

  assign lane_clk        = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign lane_reset_in_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};

  lnk_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  lnk_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_reset_n)
  );

  for (genvar i = 0; i < 4; i++) begin : g_lane_reset
    lnk_reset_sync u_reset (
      .clk       (lane_clk[i]),
      .rst_n_in  (lane_reset_in_n[i]),
      .scan_mode (scan_mode),
      .rst_n_out (lane_reset_n[i])
    );
  end

  // LANES
  logic [255:0]  lane_data;
  logic [3:0]    lane_valid;
  logic [15:0]   lane_write_gray;
  logic [15:0]   lane_read_gray;
  logic [2079:0] lane_words;
  logic [3:0]    lane_locked;
  cfg_t          cfg;

  assign lane_data  = {rx_data3, rx_data2, rx_data1, rx_data0};
  assign lane_valid = {rx_valid3, rx_valid2, rx_valid1, rx_valid0};

  for (genvar i = 0; i < 4; i++) begin : g_lane
    lnk_lane_rx u_lane_rx (
      .clk         (lane_clk[i]),
      .rst_n       (lane_reset_n[i]),
      .scan_en     (scan_en),
      .rx_data     (lane_data[64*i +: 64]),
      .rx_valid    (lane_valid[i]),
      .am_interval (cfg.am_interval),
      .core_rst_n  (core_reset_n),
      .rd_gray     (lane_read_gray[4*i +: 4]),
      .wr_gray     (lane_write_gray[4*i +: 4]),
      .words       (lane_words[520*i +: 520]),
      .locked      (lane_locked[i])
    );
  end

  // RECEIVE
  logic          rx_ctl_valid;
  ctl_t          rx_ctl;
  logic          ack_req_valid;
  ctl_t          ack_req;
  logic          ack_req_ready;
  logic [15:0]   time_now;
  logic [3:0]    lane_locked_core;
  logic          clear_busy;
  rx_evt_t       rx_evt;

  lnk_rx_core #(
    .DESTS (DESTS)
  ) u_rx_core (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .lane_rst_n       (lane_reset_n),
    .lane_wr_gray     (lane_write_gray),
    .lane_words       (lane_words),
    .lane_locked      (lane_locked),
    .lane_rd_gray     (lane_read_gray),
    .cfg              (cfg),
    .time_now         (time_now),
    .rx_ctl_valid     (rx_ctl_valid),
    .rx_ctl           (rx_ctl),
    .ack_req_valid    (ack_req_valid),
    .ack_req          (ack_req),
    .ack_req_ready    (ack_req_ready),
    .fab_out_data     (fab_out_data),
    .fab_out_chip     (fab_out_chip),
    .fab_out_len      (fab_out_len),
    .fab_out_valid    (fab_out_valid),
    .fab_out_ready    (fab_out_ready),
    .lane_locked_sync (lane_locked_core),
    .clear_busy       (clear_busy),
    .rx_evt           (rx_evt)
  );

  // TRANSMIT
  cmd_t          cmd;
  logic [63:0]   failed;
  tx_evt_t       tx_evt;

  lnk_tx_core #(
    .DESTS (DESTS)
  ) u_tx_core (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .cfg           (cfg),
    .cmd           (cmd),
    .evt           (tx_evt),
    .time_now      (time_now),
    .failed        (failed),
    .rx_ctl_valid  (rx_ctl_valid),
    .rx_ctl        (rx_ctl),
    .ack_req_valid (ack_req_valid),
    .ack_req       (ack_req),
    .ack_req_ready (ack_req_ready),
    .phy_tx_data   (phy_tx_data),
    .phy_tx_valid  (phy_tx_valid),
    .phy_tx_ready  (phy_tx_ready),
    .fab_in_data   (fab_in_data),
    .fab_in_chip   (fab_in_chip),
    .fab_in_len    (fab_in_len),
    .fab_in_valid  (fab_in_valid),
    .fab_in_ready  (fab_in_ready)
  );

  // REGISTERS
  lnk_apb_regs u_apb_regs (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_reset_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .cfg         (cfg),
    .cmd         (cmd),
    .tx_evt      (tx_evt),
    .rx_evt      (rx_evt),
    .lane_locked (lane_locked_core),
    .failed      (failed),
    .clear_busy  (clear_busy)
  );

  // TEST
  // The chains are stitched after placement, which also connects scan_in.
  logic unused_scan_in;

  assign scan_out       = '0;
  assign unused_scan_in = ^scan_in;

endmodule
