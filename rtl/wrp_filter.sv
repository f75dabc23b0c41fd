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

  // Form near * (64 - frac) + far * frac as one sum of seven shifted rows, so no subtraction sits ahead of
  // the products. Row j holds far where frac[j] is set and near elsewhere, and the extra row of near makes
  // up the weight of 64.
  function automatic logic [19:0] lerp(input logic [13:0] near, input logic [13:0] far,
                                       input logic [FRAC_W-1:0] frac);
    logic [19:0] sum;
    sum = 20'(near);
    for (int j = 0; j < FRAC_W; j++) begin
      sum = sum + (20'(frac[j] ? far : near) << j);
    end
    return sum;
  endfunction

  logic stage_clk;

  logic pair_valid;
  pixel_meta_t pair_meta;
  logic [13:0] pair_top;
  logic [13:0] pair_bottom;
  logic [FRAC_W-1:0] pair_frac_v;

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
  always_ff @(posedge stage_clk) begin
    pair_meta <= in_meta;
    pair_top <= 14'(lerp(14'(in_texels.texel[0]), 14'(in_texels.texel[1]), in_texels.frac_u));
    pair_bottom <= 14'(lerp(14'(in_texels.texel[2]), 14'(in_texels.texel[3]), in_texels.frac_u));
    pair_frac_v <= in_texels.frac_v;
  end

  // C10: vertical blend
  always_ff @(posedge stage_clk) begin
    blend_meta <= pair_meta;
    blend_sum <= lerp(pair_top, pair_bottom, pair_frac_v);
  end

  // C11: round to ten bits
  always_ff @(posedge stage_clk) begin
    out_meta <= blend_meta;
    out_value <= 10'((blend_sum + 20'd512) >> 10);
  end

endmodule
