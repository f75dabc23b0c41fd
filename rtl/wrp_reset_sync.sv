// Reset synchronizer

module wrp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic clear_n;
  logic first_qn;
  logic second_qn;

  // Keep the chain out of reset in scan mode, so the pin cannot clear it during shift
  assign clear_n = rst_in_n | scan_mode;

  // Clear the first stage and set the second, because the kit flop has only an inverted
  // output and QN feeds the next D directly
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (clear_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (clear_n),
    .QN     (second_qn)
  );

  assign rst_out_n = second_qn | scan_mode;

endmodule
