// Shared parameters, link flit fields, configuration and event bundles of the link port.
package lnk_pkg;

  // LINK SIZES
  localparam int DEST_W    = 6;
  localparam int SEQ_W     = 12;
  localparam int LEN_W     = 4;
  localparam int TIME_W    = 16;
  localparam int SESSION_W = 3;
  localparam int FLIT_W    = 256;
  localparam int LANE_W    = 64;
  localparam int WINDOW_FLITS = 2048;

  // ALIGNMENT MARKER WORD
  localparam logic [63:0] AM_WORD = 64'h4C4E_4B5F_414D_A55A;

  // FLIT KINDS
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_HEAD = 2'd1;
  localparam logic [1:0] KIND_BODY = 2'd2;
  localparam logic [1:0] KIND_CTL  = 2'd3;

  // CONTROL FLIT TYPES
  localparam logic [2:0] CTL_ACK         = 3'd0;
  localparam logic [2:0] CTL_BUSY        = 3'd1;
  localparam logic [2:0] CTL_SYNC_REQ    = 3'd2;
  localparam logic [2:0] CTL_SYNC_OFFER  = 3'd3;
  localparam logic [2:0] CTL_SYNC_ACCEPT = 3'd4;

  // FIELD POSITIONS
  localparam int CRC_LSB     = 224;
  localparam int KIND_LSB    = 222;
  localparam int DST_LSB     = 216;
  localparam int SRC_LSB     = 210;
  localparam int SEQ_LSB     = 198;
  localparam int LEN_LSB     = 194;
  localparam int PATH_BIT    = 193;
  localparam int SESSION_LSB = 190;
  localparam int CTYPE_LSB   = 190;
  localparam int CTL_SESSION_LSB = 187;

  // CONFIGURATION FROM THE REGISTER BANK
  typedef struct packed {
    logic                 enable;
    logic [SESSION_W-1:0] session;
    logic [DEST_W-1:0]    chip_id;
    logic [TIME_W-1:0]    timeout;
    logic [TIME_W-1:0]    prescale;
    logic [3:0]           retry_limit;
    logic [15:0]          am_interval;
    logic [3:0]           ack_count;
    logic [TIME_W-1:0]    ack_age;
    logic [63:0]          path_init;
  } cfg_t;

  // SOFTWARE COMMANDS, ONE-CYCLE PULSES
  typedef struct packed {
    logic              path_clear_valid;
    logic [DEST_W-1:0] path_clear_dest;
    logic              resync_valid;
    logic [DEST_W-1:0] resync_dest;
  } cmd_t;

  // COUNTER EVENTS, ONE CYCLE EACH
  typedef struct packed {
    logic       tx_packets;
    logic       tx_flits;
    logic       tx_resent_flits;
    logic       tx_timeouts;
    logic       tx_path_fails;
    logic       tx_dest_fails;
    logic [6:0] tx_discarded_flits;
    logic       tx_dropped_packets;
  } tx_evt_t;

  typedef struct packed {
    logic rx_packets;
    logic rx_crc_errors;
    logic rx_duplicates;
    logic rx_far_ahead;
    logic rx_busy_drops;
    logic rx_session_drops;
    logic acks_sent;
    logic ctl_received;
  } rx_evt_t;

  // CONTROL FLIT AS PASSED BETWEEN RECEIVE AND TRANSMIT
  typedef struct packed {
    logic [DEST_W-1:0]    peer;
    logic [2:0]           ctype;
    logic [SEQ_W-1:0]     seq;
    logic                 path;
    logic [SESSION_W-1:0] session;
  } ctl_t;

  // CRC-32, IEEE 802.3, REFLECTED, BIT 0 FIRST
  function automatic logic [31:0] crc32_224(input logic [223:0] data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 224; i++) begin
      if (crc[0] ^ data[i]) begin
        crc = (crc >> 1) ^ 32'hEDB8_8320;
      end else begin
        crc = crc >> 1;
      end
    end
    return ~crc;
  endfunction

endpackage
