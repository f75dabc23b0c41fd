// Tile cache banks and texel crossbar

module wrp_xbar
  import wrp_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          fab_clk,
  input  logic [2:0]    cache_we,
  input  logic [6:0]    cache_waddr,
  input  logic [255:0]  cache_wdata,

  input  logic          back_en,
  input  logic          c5_valid,
  input  pixel_read_t   c5_read,
  input  logic          abandon_valid,
  input  logic [1:0]    abandon_band,

  output logic          c7_valid,
  output pixel_meta_t   c7_meta,
  output logic          c8_valid,
  output pixel_texels_t c8_texels
);

  localparam int BANKS = 12;
  localparam int WORD_W = 64;

  function automatic logic kill(input logic [1:0] band);
    return abandon_valid && (band == abandon_band);
  endfunction

  // Bank-side view of one pixel after the address stage
  typedef struct packed {
    logic [3:0][LANE_W-1:0] lane;
    logic [FRAC_W-1:0] frac_u;
    logic [FRAC_W-1:0] frac_v;
    logic odd_u;
    logic odd_v;
  } color_lane_t;

  logic [2:0] color_clk;
  logic meta_clk;

  logic c6_valid;
  logic read_valid;
  pixel_meta_t c6_meta;
  pixel_meta_t read_meta;
  pixel_meta_t texel_meta;
  logic bank_ren;
  logic [BANKS-1:0][WORD_W-1:0] fill_word;
  logic [BANKS-1:0][WORD_W-1:0] bank_rdata;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] bank_raddr;
  color_texels_t [2:0] texel_color;

  // Gate each color's registers and the pixel bookkeeping
  for (genvar c = 0; c < 3; c++) begin : g_gate
    wrp_clock_gate u_gate (
      .clk     (clk),
      .en      (back_en),
      .test_en (scan_en),
      .gclk    (color_clk[c])
    );
  end

  wrp_clock_gate u_meta_gate (
    .clk     (clk),
    .en      (back_en),
    .test_en (scan_en),
    .gclk    (meta_clk)
  );

  // Track valid pixels on the free clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c6_valid <= 1'b0;
      read_valid <= 1'b0;
      c7_valid <= 1'b0;
      c8_valid <= 1'b0;
    end else if (back_en) begin
      c6_valid <= c5_valid && !kill(c5_read.meta.band);
      read_valid <= c6_valid && !kill(c6_meta.band);
      c7_valid <= read_valid && !kill(read_meta.band);
      c8_valid <= c7_valid && !kill(c7_meta.band);
    end else begin
      c6_valid <= c6_valid && !kill(c6_meta.band);
      read_valid <= read_valid && !kill(read_meta.band);
      c7_valid <= c7_valid && !kill(c7_meta.band);
      c8_valid <= c8_valid && !kill(texel_meta.band);
    end
  end

  // Pixel bookkeeping
  always_ff @(posedge meta_clk) begin
    c6_meta <= c5_read.meta;
    read_meta <= c6_meta;
    c7_meta <= read_meta;
    texel_meta <= c7_meta;
  end

  assign c8_texels.meta = texel_meta;
  assign c8_texels.color = texel_color;

  // Hold every bank's read data while the stage is stalled
  assign bank_ren = back_en && c6_valid;

  for (genvar c = 0; c < 3; c++) begin : g_color
    color_read_t c6_color;
    color_lane_t read_lane;
    color_lane_t data_lane;
    logic [3:0][WORD_W-1:0] data_word;
    color_texels_t texel_q;
    logic [3:0][TEXEL_W-1:0] bank_texel;

    // C6: bank addresses
    always_ff @(posedge color_clk[c]) begin
      c6_color <= c5_read.color[c];
    end

    for (genvar k = 0; k < 4; k++) begin : g_addr
      assign bank_raddr[4*c+k] = c6_color.bank[k].addr;
    end

    // C6 to C7: lanes and weights beside the bank read
    always_ff @(posedge color_clk[c]) begin
      for (int k = 0; k < 4; k++) begin
        read_lane.lane[k] <= c6_color.bank[k].lane;
      end
      read_lane.frac_u <= c6_color.frac_u;
      read_lane.frac_v <= c6_color.frac_v;
      read_lane.odd_u <= c6_color.odd_u;
      read_lane.odd_v <= c6_color.odd_v;
    end

    // C7: read data
    always_ff @(posedge color_clk[c]) begin
      data_lane <= read_lane;
      data_word <= bank_rdata[4*c +: 4];
    end

    // C8: lane select and parity crossbar
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        bank_texel[k] = data_word[k][TEXEL_W*data_lane.lane[k] +: TEXEL_W];
      end
    end

    always_ff @(posedge color_clk[c]) begin
      for (int j = 0; j < 4; j++) begin
        texel_q.texel[j] <= bank_texel[{data_lane.odd_v ^ j[1], data_lane.odd_u ^ j[0]}];
      end
      texel_q.frac_u <= data_lane.frac_u;
      texel_q.frac_v <= data_lane.frac_v;
    end

    assign texel_color[c] = texel_q;
  end

  // Spread a fill beat over the four banks of its color
  // Bank (px, py) lane {r[1], x[2:1]} takes beat byte 8r+x with r[0] = py and x[0] = px.
  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      for (int lane = 0; lane < 8; lane++) begin
        fill_word[i][TEXEL_W*lane +: TEXEL_W] = cache_wdata[TEXEL_W*(8*(2*(lane/4) + (i%4)/2) + 2*(lane%4) + i%2) +: TEXEL_W];
      end
    end
  end

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    wrp_sram_1r1w u_bank (
      .wclk      (fab_clk),
      .wen_in    (cache_we[i/4]),
      .waddr_in  (cache_waddr),
      .wdata_in  (fill_word[i]),
      .wmask_in  ({WORD_W{1'b1}}),
      .rclk      (clk),
      .ren_in    (bank_ren),
      .raddr_in  (bank_raddr[i]),
      .rdata_out (bank_rdata[i])
    );
  end

endmodule
