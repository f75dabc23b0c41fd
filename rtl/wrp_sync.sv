// Multi-stage synchronizer

module wrp_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The kit's only flop with an asynchronous clear has an inverted output. Chain QN to D
  // directly, so no gate sits between stages, and clear the even stages and set the odd
  // ones, so every stage holds the value that a 0 at d would leave there.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    logic [STAGES-1:0] stage_qn;

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
      logic stage_d;
      logic clear_n;
      logic preset_n;

      if (s == 0) begin : g_first
        assign stage_d = d[bit_index];
      end else begin : g_next
        assign stage_d = stage_qn[s-1];
      end

      if (s % 2 == 0) begin : g_even
        assign clear_n = rst_n;
        assign preset_n = 1'b1;
      end else begin : g_odd
        assign clear_n = 1'b1;
        assign preset_n = rst_n;
      end

      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .CLK    (clk),
        .D      (stage_d),
        .RESETN (clear_n),
        .SETN   (preset_n),
        .QN     (stage_qn[s])
      );
    end

    // An odd stage count leaves the value inverted
    if (STAGES % 2 == 0) begin : g_true
      assign q[bit_index] = stage_qn[STAGES-1];
    end else begin : g_inverted
      assign q[bit_index] = ~stage_qn[STAGES-1];
    end
  end

endmodule
