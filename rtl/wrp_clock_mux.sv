// Clock root multiplexer

module wrp_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  assign sel_n = ~sel;

  // Use one AND-OR cell, so the clock sees a single known stage that the flow can find by name
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (sel),
    .B1 (clk0),
    .B2 (sel_n),
    .Y  (clk_out)
  );

endmodule
