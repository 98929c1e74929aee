// Written for the project's test of scripts/ref_plain.py: one register of each kind of asynchronous reset.
// Expected: _1_ and _2_ (reset tied inactive) become $dff; _3_ (tied active) and _4_ (a net) stay $adff.
module t (clk, rst_n, d, q1, q2, q3, q4);
  input clk;
  input rst_n;
  input [1:0] d;
  output q1;
  output [1:0] q2;
  output q3;
  output q4;
  \$adff  #(
    .ARST_POLARITY(1'h1),
    .ARST_VALUE(1'h0),
    .CLK_POLARITY(1'h1),
    .WIDTH(32'd1)
  ) _1_ (
    .ARST(1'h0),
    .CLK(clk),
    .D(d[0]),
    .Q(q1)
  );
  \$adff  #(
    .ARST_POLARITY(1'h0),
    .ARST_VALUE(2'h3),
    .CLK_POLARITY(1'h0),
    .WIDTH(32'd2)
  ) _2_ (
    .ARST(1'h1),
    .CLK(clk),
    .D({ d[1], d[0] }),
    .Q(q2)
  );
  \$adff  #(
    .ARST_POLARITY(1'h1),
    .ARST_VALUE(1'h1),
    .CLK_POLARITY(1'h1),
    .WIDTH(32'd1)
  ) _3_ (
    .ARST(1'h1),
    .CLK(clk),
    .D(d[1]),
    .Q(q3)
  );
  \$adff  #(
    .ARST_POLARITY(1'h0),
    .ARST_VALUE(1'h0),
    .CLK_POLARITY(1'h1),
    .WIDTH(32'd1)
  ) _4_ (
    .ARST(rst_n),
    .CLK(clk),
    .D(d[0]),
    .Q(q4)
  );
endmodule
