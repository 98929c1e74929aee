module lemma15a_top (
  input  logic         clk,
  input  logic         rst_req,
  input  logic         active,
  input  logic [5:0]   chip_id,
  input  logic         link_up,
  input  logic         flit_valid,
  input  logic [255:0] flit,
  output logic [1:0]   bad
);
  logic recent = 1'b0;
  logic [1:0] started = 2'b00;
  logic rst_n, rst_prev = 1'b0;

  always_ff @(posedge clk) begin
    recent   <= rst_req;
    started  <= {started[0], 1'b1};
    rst_prev <= rst_n;
  end
  assign rst_n = rst_req & recent & started[1];

  logic gold_abort, gate_abort;
  logic [6 + 12 + 4 + 1 + 3 + 256 + 8 - 1:0] gold_rest, gate_rest;
  logic [25 + 4 - 1:0] gold_ctl, gate_ctl;

  lnk_flit_check #(.DESTS(64)) u_gold (
    .clk(clk), .rst_n(rst_n), .active(active), .chip_id(chip_id), .link_up(link_up),
    .flit_valid(flit_valid), .flit(flit), .ev_abort(gold_abort),
    .ev_head(gold_rest[0]), .ev_body(gold_rest[1]), .ev_last(gold_rest[2]), .ev_offer(gold_rest[3]),
    .ev_src(gold_rest[9:4]), .ev_seq(gold_rest[21:10]), .ev_len(gold_rest[25:22]), .ev_path(gold_rest[26]),
    .ev_session(gold_rest[29:27]), .ev_flit(gold_rest[285:30]), .ev_foreign(gold_rest[286]),
    .ctl_valid(gold_ctl[0]), .ctl(gold_ctl[25:1]), .ctl_stalled(gold_ctl[26]),
    .crc_error(gold_ctl[27]), .ctl_received(gold_ctl[28]));

  lnk_flit_check_mutant #(.DESTS(64)) u_gate (
    .clk(clk), .rst_n(rst_n), .active(active), .chip_id(chip_id), .link_up(link_up),
    .flit_valid(flit_valid), .flit(flit), .ev_abort(gate_abort),
    .ev_head(gate_rest[0]), .ev_body(gate_rest[1]), .ev_last(gate_rest[2]), .ev_offer(gate_rest[3]),
    .ev_src(gate_rest[9:4]), .ev_seq(gate_rest[21:10]), .ev_len(gate_rest[25:22]), .ev_path(gate_rest[26]),
    .ev_session(gate_rest[29:27]), .ev_flit(gate_rest[285:30]), .ev_foreign(gate_rest[286]),
    .ctl_valid(gate_ctl[0]), .ctl(gate_ctl[25:1]), .ctl_stalled(gate_ctl[26]),
    .crc_error(gate_ctl[27]), .ctl_received(gate_ctl[28]));

  // ev_abort may differ only from the second cycle of a reset on
  assign bad[0] = (gold_abort != gate_abort) && (rst_n || rst_prev);
  assign bad[1] = (gold_rest[286:0] != gate_rest[286:0]) || (gold_ctl != gate_ctl);
endmodule
