// Integrated clock gate wrapper

module wrp_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .ENA  (en),
    .SE   (test_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
