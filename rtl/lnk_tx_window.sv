// Retransmit window: eight 256-bit banks of flit data and eight banks of slot metadata.
module lnk_tx_window
  import lnk_pkg::*;
#(
  parameter int DESTS = 64,
  localparam int INDEX_W = $clog2(DESTS),
  localparam int SLOT_W  = $clog2(WINDOW_FLITS / DESTS)
) (
  input  logic                clk,
  input  logic                rst_n,

  // WRITE OF A SENT FLIT, DRIVEN FROM A REGISTER
  input  logic                wr_valid,
  input  logic                wr_head,          // also write the slot metadata
  input  logic [INDEX_W-1:0]  wr_dest,
  input  logic [SLOT_W-1:0]   wr_slot,
  input  logic [223:0]        wr_flit,
  input  logic [SEQ_W-1:0]    wr_seq,
  input  logic [LEN_W-1:0]    wr_len,
  input  logic [TIME_W-1:0]   wr_time,

  // RESEND READ, DRIVEN FROM A REGISTER, DATA TWO CYCLES AFTER THE GRANT
  input  logic                rd_valid,
  input  logic [INDEX_W-1:0]  rd_dest,
  input  logic [SLOT_W-1:0]   rd_slot,
  output logic                rd_grant,
  output logic                rd_data_valid,
  output logic [223:0]        rd_data,

  // METADATA READ FOR RELEASE, DATA TWO CYCLES AFTER THE GRANT
  input  logic                meta_valid,
  input  logic [INDEX_W-1:0]  meta_dest,
  input  logic [SLOT_W-1:0]   meta_slot,
  output logic                meta_grant,
  output logic                meta_data_valid,
  output logic [SEQ_W-1:0]    meta_seq,
  output logic [LEN_W-1:0]    meta_len
);

  localparam int BANKS = 8;

  // BANK DECODE
  // A flit lives at {destination, slot}: the low three slot bits pick the bank, the rest the row.
  logic [2:0] wr_bank;
  logic [2:0] rd_bank;
  logic [2:0] meta_bank;
  logic [7:0] wr_row;
  logic [7:0] rd_row;
  logic [7:0] meta_row;

  assign wr_bank   = wr_slot[2:0];
  assign rd_bank   = rd_slot[2:0];
  assign meta_bank = meta_slot[2:0];
  assign wr_row    = {wr_dest, wr_slot[SLOT_W-1:3]};
  assign rd_row    = {rd_dest, rd_slot[SLOT_W-1:3]};
  assign meta_row  = {meta_dest, meta_slot[SLOT_W-1:3]};

  // Writes cannot wait, so a read meeting a write in its bank is refused and retried by its unit.
  assign rd_grant   = rd_valid && !(wr_valid && (wr_bank == rd_bank));
  assign meta_grant = meta_valid && !(wr_valid && wr_head && (wr_bank == meta_bank));

  // BANKS
  logic [255:0] bank_rdata [BANKS];
  logic [31:0]  meta_rdata [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       data_write;
    logic       data_read;
    logic       meta_write;
    logic       meta_read;
    logic [7:0] data_addr;
    logic [7:0] meta_addr;

    assign data_write = wr_valid && (wr_bank == 3'(b));
    assign data_read  = rd_grant && (rd_bank == 3'(b));
    assign meta_write = wr_valid && wr_head && (wr_bank == 3'(b));
    assign meta_read  = meta_grant && (meta_bank == 3'(b));
    assign data_addr  = data_write ? wr_row : rd_row;
    assign meta_addr  = meta_write ? wr_row : meta_row;

    lnk_sram_256x128 u_data_low (
      .clk   (clk),
      .ce    (data_write || data_read),
      .we    (data_write),
      .addr  (data_addr),
      .wdata (wr_flit[127:0]),
      .rdata (bank_rdata[b][127:0])
    );

    lnk_sram_256x128 u_data_high (
      .clk   (clk),
      .ce    (data_write || data_read),
      .we    (data_write),
      .addr  (data_addr),
      .wdata ({32'd0, wr_flit[223:128]}),
      .rdata (bank_rdata[b][255:128])
    );

    lnk_sram_256x32 u_meta (
      .clk   (clk),
      .ce    (meta_write || meta_read),
      .we    (meta_write),
      .addr  (meta_addr),
      .wdata ({wr_seq, wr_len, wr_time}),
      .rdata (meta_rdata[b])
    );
  end

  // READ RETURN
  // The macro outputs are valid in the cycle after the grant; the bank multiplexer output is registered there.
  logic       rd_pending;
  logic [2:0] rd_pending_bank;
  logic       meta_pending;
  logic [2:0] meta_pending_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_pending        <= 1'b0;
      rd_pending_bank   <= '0;
      meta_pending      <= 1'b0;
      meta_pending_bank <= '0;
      rd_data_valid     <= 1'b0;
      meta_data_valid   <= 1'b0;
    end else begin
      rd_pending        <= rd_grant;
      rd_pending_bank   <= rd_bank;
      meta_pending      <= meta_grant;
      meta_pending_bank <= meta_bank;
      rd_data_valid     <= rd_pending;
      meta_data_valid   <= meta_pending;
    end
  end

  // Data registers hold no reset, they are qualified by the valid flags.
  logic [223:0] bank_word;
  logic [15:0]  meta_word;

  assign bank_word = bank_rdata[rd_pending_bank][223:0];
  assign meta_word = meta_rdata[meta_pending_bank][31:16];

  always_ff @(posedge clk) begin
    if (rd_pending) begin
      rd_data <= bank_word;
    end
    if (meta_pending) begin
      meta_seq <= meta_word[15:4];
      meta_len <= meta_word[3:0];
    end
  end

endmodule
