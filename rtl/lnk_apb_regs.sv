// APB slave with a toggle handshake into core_clk, where the registers and counters live.
module lnk_apb_regs
  import lnk_pkg::*;
(
  // APB
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CORE
  input  logic        core_clk,
  input  logic        core_rst_n,
  output cfg_t        cfg,
  output cmd_t        cmd,
  input  tx_evt_t     tx_evt,
  input  rx_evt_t     rx_evt,
  input  logic [3:0]  lane_locked,
  input  logic [63:0] failed,
  input  logic        clear_busy
);

  // REGISTER INDEX
  localparam int REG_ID           = 0;
  localparam int REG_CTRL         = 1;
  localparam int REG_CHIP_ID      = 2;
  localparam int REG_TIMEOUT      = 3;
  localparam int REG_PRESCALE     = 4;
  localparam int REG_RETRY_LIMIT  = 5;
  localparam int REG_AM_INTERVAL  = 6;
  localparam int REG_ACK_CFG      = 7;
  localparam int REG_PATH_INIT_LO = 8;
  localparam int REG_PATH_INIT_HI = 9;
  localparam int REG_PATH_CLEAR   = 10;
  localparam int REG_RESYNC       = 11;
  localparam int REG_STATUS       = 12;
  localparam int REG_FAILED_LO    = 13;
  localparam int REG_FAILED_HI    = 14;
  localparam int REG_COUNTER      = 16;
  localparam int COUNTERS         = 16;
  localparam int ENTRIES          = REG_COUNTER + COUNTERS;

  localparam logic [31:0] ID_VALUE         = 32'h4C4E_4B01;
  localparam logic [15:0] AM_INTERVAL_MIN  = 16'd16;

  // Entries that take writes
  localparam logic [ENTRIES-1:0] WRITABLE = {{COUNTERS{1'b1}}, 4'b0000, 12'b1111_1111_1110};

  // APB SIDE
  logic        request_toggle;
  logic        request_pending;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        ready;
  logic        error;
  logic [31:0] read_data;
  logic        acknowledge_apb;
  logic        core_up_apb;

  // Held core response, read from apb_clk once the acknowledge has crossed
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;

  lnk_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_apb)
  );

  // Assumes the core is up until the level has crossed, so an access right after an APB reset is not refused.
  lnk_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_up_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n),
    .q     (core_up_apb)
  );

  // APB TRANSFER
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request_toggle  <= 1'b0;
      request_pending <= 1'b0;
      request_address <= '0;
      request_write   <= 1'b0;
      request_wdata   <= '0;
      ready           <= 1'b0;
      error           <= 1'b0;
      read_data       <= '0;
    end else begin
      ready <= 1'b0;
      error <= 1'b0;

      if (request_pending) begin
        if (!core_up_apb) begin
          request_pending <= 1'b0;
          ready           <= 1'b1;
          error           <= 1'b1;
          read_data       <= '0;
        end else if (acknowledge_apb == request_toggle) begin
          request_pending <= 1'b0;
          ready           <= 1'b1;
          error           <= response_error;
          read_data       <= response_data;
        end
      end else if (apb_psel && !ready) begin
        if (!core_up_apb) begin
          ready     <= 1'b1;
          error     <= 1'b1;
          read_data <= '0;
        end else if (acknowledge_apb == request_toggle) begin
          request_toggle  <= !request_toggle;
          request_pending <= 1'b1;
          request_address <= apb_paddr;
          request_write   <= apb_pwrite;
          request_wdata   <= apb_pwdata;
        end
      end
    end
  end

  // A transfer starts on psel in its setup phase, so penable is not needed.
  logic unused_penable;
  assign unused_penable = apb_penable;

  assign apb_pready  = ready & apb_rst_n;
  assign apb_pslverr = error & apb_rst_n;
  assign apb_prdata  = read_data;

  // CORE SIDE CROSSING
  logic request_core;
  logic apb_up_core;
  logic follow;

  // The request synchronizer takes no reset, so a core reset never moves the acknowledge by itself.
  lnk_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request_toggle),
    .q     (request_core)
  );

  lnk_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_apb_up_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (apb_rst_n),
    .q     (apb_up_core)
  );

  assign follow = !core_rst_n || !apb_up_core;

  // CAPTURE
  logic               decode_valid;
  logic               decode_error;
  logic [ENTRIES-1:0] write_select;
  logic [ENTRIES-1:0] read_select;
  logic        capture_valid;
  logic        capture_toggle;
  logic [11:0] capture_address;
  logic        capture_write;
  logic [31:0] capture_wdata;
  logic        start;

  assign start = !follow && !capture_valid && !decode_valid && (request_core != acknowledge);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      capture_valid   <= 1'b0;
      capture_toggle  <= 1'b0;
      capture_address <= '0;
      capture_write   <= 1'b0;
      capture_wdata   <= '0;
    end else begin
      capture_valid <= start;
      if (start) begin
        capture_toggle  <= request_core;
        capture_address <= request_address;
        capture_write   <= request_write;
        capture_wdata   <= request_wdata;
      end
    end
  end

  // DECODE
  logic [ENTRIES-1:0] hit;
  logic [9:0]         word;
  logic               access_error;

  assign word = capture_address[11:2];

  always_comb begin
    hit = '0;
    if (capture_address[1:0] == 2'b00) begin
      for (int i = 0; i <= REG_STATUS; i++) begin
        hit[i] = (word == 10'(i));
      end
      hit[REG_FAILED_LO] = (word == 10'h010);
      hit[REG_FAILED_HI] = (word == 10'h011);
      for (int i = 0; i < COUNTERS; i++) begin
        hit[REG_COUNTER + i] = (word == 10'(10'h040 + i));
      end
    end
  end

  assign access_error = (hit == '0) || (capture_write && ((hit & WRITABLE) == '0));

  always_ff @(posedge core_clk) begin
    if (follow) begin
      decode_valid <= 1'b0;
      decode_error <= 1'b0;
      write_select <= '0;
      read_select  <= '0;
    end else begin
      decode_valid <= capture_valid;
      decode_error <= capture_valid && access_error;
      write_select <= (capture_valid && capture_write && !access_error) ? hit : '0;
      read_select  <= (capture_valid && !capture_write) ? hit : '0;
    end
  end

  // CONFIGURATION REGISTERS
  logic        enable;
  logic [2:0]  session;
  logic [5:0]  chip_id;
  logic [15:0] timeout;
  logic [15:0] prescale;
  logic [3:0]  retry_limit;
  logic [15:0] am_interval;
  logic [3:0]  ack_count;
  logic [15:0] ack_age;
  logic [31:0] path_init_low;
  logic [31:0] path_init_high;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable         <= 1'b0;
      session        <= '0;
      chip_id        <= '0;
      timeout        <= 16'h0400;
      prescale       <= 16'h000F;
      retry_limit    <= 4'd4;
      am_interval    <= 16'h1000;
      ack_count      <= 4'd4;
      ack_age        <= 16'h0010;
      path_init_low  <= '0;
      path_init_high <= '0;
    end else begin
      if (write_select[REG_CTRL]) begin
        enable <= capture_wdata[0];
      end
      if (write_select[REG_CTRL] && !enable) begin
        session <= capture_wdata[6:4];
      end
      if (write_select[REG_CHIP_ID]) begin
        chip_id <= capture_wdata[5:0];
      end
      if (write_select[REG_TIMEOUT]) begin
        timeout <= capture_wdata[15:0];
      end
      if (write_select[REG_PRESCALE]) begin
        prescale <= capture_wdata[15:0];
      end
      if (write_select[REG_RETRY_LIMIT]) begin
        retry_limit <= capture_wdata[3:0];
      end
      if (write_select[REG_AM_INTERVAL]) begin
        am_interval <= (capture_wdata[15:4] == '0) ? AM_INTERVAL_MIN : capture_wdata[15:0];
      end
      if (write_select[REG_ACK_CFG]) begin
        ack_count <= capture_wdata[3:0];
        ack_age   <= capture_wdata[31:16];
      end
      if (write_select[REG_PATH_INIT_LO]) begin
        path_init_low <= capture_wdata;
      end
      if (write_select[REG_PATH_INIT_HI]) begin
        path_init_high <= capture_wdata;
      end
    end
  end

  always_comb begin
    cfg.enable      = enable;
    cfg.session     = session;
    cfg.chip_id     = chip_id;
    cfg.timeout     = timeout;
    cfg.prescale    = prescale;
    cfg.retry_limit = retry_limit;
    cfg.am_interval = am_interval;
    cfg.ack_count   = ack_count;
    cfg.ack_age     = ack_age;
    cfg.path_init   = {path_init_high, path_init_low};
  end

  // COMMANDS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd <= '0;
    end else begin
      cmd.path_clear_valid <= write_select[REG_PATH_CLEAR];
      cmd.resync_valid     <= write_select[REG_RESYNC];
      if (write_select[REG_PATH_CLEAR]) begin
        cmd.path_clear_dest <= capture_wdata[5:0];
      end
      if (write_select[REG_RESYNC]) begin
        cmd.resync_dest <= capture_wdata[5:0];
      end
    end
  end

  // COUNTER EVENTS
  tx_evt_t tx_event;
  rx_evt_t rx_event;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tx_event <= '0;
      rx_event <= '0;
    end else begin
      tx_event <= tx_evt;
      rx_event <= rx_evt;
    end
  end

  logic [6:0] increment [COUNTERS];

  always_comb begin
    increment[0]  = {6'b0, tx_event.tx_packets};
    increment[1]  = {6'b0, tx_event.tx_flits};
    increment[2]  = {6'b0, tx_event.tx_resent_flits};
    increment[3]  = {6'b0, tx_event.tx_timeouts};
    increment[4]  = {6'b0, tx_event.tx_path_fails};
    increment[5]  = {6'b0, tx_event.tx_dest_fails};
    increment[6]  = tx_event.tx_discarded_flits;
    increment[7]  = {6'b0, tx_event.tx_dropped_packets};
    increment[8]  = {6'b0, rx_event.rx_packets};
    increment[9]  = {6'b0, rx_event.rx_crc_errors};
    increment[10] = {6'b0, rx_event.rx_duplicates};
    increment[11] = {6'b0, rx_event.rx_far_ahead};
    increment[12] = {6'b0, rx_event.rx_busy_drops};
    increment[13] = {6'b0, rx_event.rx_session_drops};
    increment[14] = {6'b0, rx_event.acks_sent};
    increment[15] = {6'b0, rx_event.ctl_received};
  end

  // COUNTERS
  // A write and an event in the same cycle store the written value plus the event.
  logic [31:0] counter [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [31:0] base;

    assign base = write_select[REG_COUNTER + i] ? capture_wdata : counter[i];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= base + {25'b0, increment[i]};
      end
    end
  end

  // READ MUX
  logic [31:0] entry_value [ENTRIES];
  logic [31:0] read_value;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_value[i] = '0;
    end
    entry_value[REG_ID]           = ID_VALUE;
    entry_value[REG_CTRL]         = {25'b0, session, 3'b0, enable};
    entry_value[REG_CHIP_ID]      = {26'b0, chip_id};
    entry_value[REG_TIMEOUT]      = {16'b0, timeout};
    entry_value[REG_PRESCALE]     = {16'b0, prescale};
    entry_value[REG_RETRY_LIMIT]  = {28'b0, retry_limit};
    entry_value[REG_AM_INTERVAL]  = {16'b0, am_interval};
    entry_value[REG_ACK_CFG]      = {ack_age, 12'b0, ack_count};
    entry_value[REG_PATH_INIT_LO] = path_init_low;
    entry_value[REG_PATH_INIT_HI] = path_init_high;
    entry_value[REG_STATUS]       = {22'b0, clear_busy, enable, 4'b0, lane_locked};
    entry_value[REG_FAILED_LO]    = failed[31:0];
    entry_value[REG_FAILED_HI]    = failed[63:32];
    for (int i = 0; i < COUNTERS; i++) begin
      entry_value[REG_COUNTER + i] = counter[i];
    end
  end

  always_comb begin
    read_value = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_value = read_value | (entry_value[i] & {32{read_select[i]}});
    end
  end

  // RESPONSE AND ACKNOWLEDGE
  // These take no reset value. While the core or the APB domain is in reset they follow the request
  // toggle, and a request taken that way is answered with an error. The response thus changes only
  // together with the acknowledge, which keeps it stable whenever apb_clk reads it.
  always_ff @(posedge core_clk) begin
    if (follow) begin
      acknowledge <= request_core;
      if (request_core != acknowledge) begin
        response_error <= 1'b1;
        response_data  <= '0;
      end
    end else if (decode_valid) begin
      acknowledge    <= capture_toggle;
      response_error <= decode_error;
      response_data  <= read_value;
    end
  end

endmodule
