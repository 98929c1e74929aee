// Clock gate with a test enable, built on the library's integrated clock gate.
module lnk_icg (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
