// Replicated reset distribution

module wrp_reset_fanout #(
  parameter int COPIES = 4
) (
  input  logic              clk,
  input  logic              rst_in_n,
  output logic [COPIES-1:0] rst_out_n
);

  localparam int BRANCH = 8;
  localparam int ROOTS = (COPIES + BRANCH - 1) / BRANCH;

  logic [ROOTS-1:0] root_n;

  // Keep every copy, so synthesis does not merge them back into one net
  for (genvar r = 0; r < ROOTS; r++) begin : g_root
    (* keep *)
    always_ff @(posedge clk) begin
      root_n[r] <= rst_in_n;
    end
  end

  // Drive up to BRANCH copies from each first-level register
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      rst_out_n[c] <= root_n[c / BRANCH];
    end
  end

endmodule
