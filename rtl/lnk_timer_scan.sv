// Time base, deadline compares and round-robin pick of one expired destination.
module lnk_timer_scan
  import lnk_pkg::*;
#(
  parameter int DESTS = 64,
  localparam int INDEX_W = $clog2(DESTS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [TIME_W-1:0]       prescale,
  input  logic [TIME_W-1:0]       timeout,
  input  logic [DESTS-1:0]        armed,
  input  logic [DESTS*TIME_W-1:0] deadlines,
  input  logic [DESTS-1:0]        offer_due,
  input  logic                    resend_ready,
  output logic [TIME_W-1:0]       time_now,
  output logic [TIME_W-1:0]       arm_time,
  output logic                    pick_valid,      // one cycle, the cycle the table applies the pick
  output logic [DESTS-1:0]        pick_sel,        // held until the next pick
  output logic [INDEX_W-1:0]      pick_dest
);

  // TIME BASE
  logic [TIME_W-1:0] prescale_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale_count <= '0;
      time_now       <= '0;
      arm_time       <= '0;
    end else begin
      if (prescale_count >= prescale) begin
        prescale_count <= '0;
        time_now       <= time_now + TIME_W'(1);
      end else begin
        prescale_count <= prescale_count + TIME_W'(1);
      end
      arm_time <= time_now + timeout;
    end
  end

  // DEADLINE COMPARES
  // A deadline is reached when time_now minus the deadline lies in the lower half of the 16-bit circle.
  logic [DESTS-1:0] expired;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expired <= '0;
    end else begin
      for (int i = 0; i < DESTS; i++) begin
        logic [TIME_W-1:0] behind;
        behind     = time_now - deadlines[i*TIME_W +: TIME_W];
        expired[i] <= armed[i] && !behind[TIME_W-1];
      end
    end
  end

  // ROUND-ROBIN PICK
  // The lowest set bit is found with a logarithmic prefix OR rather than a carry chain.
  function automatic logic [DESTS-1:0] lowest(input logic [DESTS-1:0] bits);
    logic [DESTS-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < DESTS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  logic [DESTS-1:0] request;
  logic [DESTS-1:0] above;          // entries after the previous pick
  logic [DESTS-1:0] request_above;
  logic [DESTS-1:0] grant;
  logic             pick_now;

  assign request       = expired | offer_due;
  assign request_above = request & above;
  assign pick_now      = resend_ready && !pick_valid && (request != '0);

  always_comb begin
    if (request_above != '0) begin
      grant = lowest(request_above);
    end else begin
      grant = lowest(request);
    end
  end

  // entries at or below the last pick lose priority for the next one
  logic [DESTS-1:0] below_pick;

  always_comb begin
    below_pick = pick_sel >> 1;
    for (int shift = 1; shift < DESTS; shift = shift * 2) begin
      below_pick = below_pick | (below_pick >> shift);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_sel   <= '0;
      above      <= '0;
    end else begin
      pick_valid <= pick_now;
      if (pick_now) begin
        pick_sel <= grant;
      end
      if (pick_valid) begin
        above <= ~(pick_sel | below_pick);
      end
    end
  end

  always_comb begin
    pick_dest = '0;
    for (int i = 0; i < DESTS; i++) begin
      if (pick_sel[i]) begin
        pick_dest |= INDEX_W'(i);
      end
    end
  end

endmodule
