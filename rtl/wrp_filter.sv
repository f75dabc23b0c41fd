// Bilinear filter, one color

module wrp_filter
  import wrp_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          back_en,

  input  logic          in_valid,
  input  pixel_meta_t   in_meta,
  input  color_texels_t in_texels,
  input  logic          abandon_valid,
  input  logic [1:0]    abandon_band,

  output logic          out_valid,
  output pixel_meta_t   out_meta,
  output logic [9:0]    out_value
);

  function automatic logic kill(input logic [1:0] band);
    return abandon_valid && (band == abandon_band);
  endfunction

  logic stage_clk;
  logic [6:0] weight_u0;
  logic [6:0] weight_u1;

  logic pair_valid;
  pixel_meta_t pair_meta;
  logic [13:0] pair_top;
  logic [13:0] pair_bottom;
  logic [6:0] weight_v0;
  logic [6:0] weight_v1;

  logic blend_valid;
  pixel_meta_t blend_meta;
  logic [19:0] blend_sum;

  wrp_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (back_en),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  // Track valid pixels on the free clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      blend_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (back_en) begin
      pair_valid <= in_valid && !kill(in_meta.band);
      blend_valid <= pair_valid && !kill(pair_meta.band);
      out_valid <= blend_valid && !kill(blend_meta.band);
    end else begin
      pair_valid <= pair_valid && !kill(pair_meta.band);
      blend_valid <= blend_valid && !kill(blend_meta.band);
      out_valid <= out_valid && !kill(out_meta.band);
    end
  end

  // C9: horizontal pairs
  assign weight_u1 = {1'b0, in_texels.frac_u};
  assign weight_u0 = 7'd64 - weight_u1;

  always_ff @(posedge stage_clk) begin
    pair_meta <= in_meta;
    pair_top <= in_texels.texel[0] * weight_u0 + in_texels.texel[1] * weight_u1;
    pair_bottom <= in_texels.texel[2] * weight_u0 + in_texels.texel[3] * weight_u1;
    weight_v1 <= {1'b0, in_texels.frac_v};
    weight_v0 <= 7'd64 - {1'b0, in_texels.frac_v};
  end

  // C10: vertical blend
  always_ff @(posedge stage_clk) begin
    blend_meta <= pair_meta;
    blend_sum <= pair_top * weight_v0 + pair_bottom * weight_v1;
  end

  // C11: round to ten bits
  always_ff @(posedge stage_clk) begin
    out_meta <= blend_meta;
    out_value <= 10'((blend_sum + 20'd512) >> 10);
  end

endmodule
