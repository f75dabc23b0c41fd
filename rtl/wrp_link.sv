// Link transmitter

module wrp_link (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tm_tick,
  input  logic        tm_active,
  input  logic        tm_hsync,
  input  logic        tm_vsync,
  input  logic        tm_band_first,
  input  logic [1:0]  tm_band,
  input  logic        tm_enable,

  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic        rd_pop,

  output logic        late,
  output logic [1:0]  late_band,

  output logic        lnk_clk0,
  output logic        lnk_clk1,
  output logic        lnk_clk2,
  output logic [5:0]  lnk_d0,
  output logic [5:0]  lnk_d1,
  output logic [5:0]  lnk_d2
);

  // Register the panel timing
  logic tick;
  logic active;
  logic hsync;
  logic vsync;
  logic band_first;
  logic [1:0] band;
  logic enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
      active <= 1'b0;
      hsync <= 1'b0;
      vsync <= 1'b0;
      band_first <= 1'b0;
      band <= '0;
      enable <= 1'b0;
    end else begin
      tick <= tm_tick;
      active <= tm_active;
      hsync <= tm_hsync;
      vsync <= tm_vsync;
      band_first <= tm_band_first;
      band <= tm_band;
      enable <= tm_enable;
    end
  end

  // Unpack the FIFO head word in place; the FIFO shows the next word in the cycle after a pop
  logic word_valid;
  logic [63:0] word;
  logic word_half;
  logic word_mark;
  logic [1:0] word_tag;
  logic [29:0] word_pixel;

  assign word_valid = rd_valid;
  assign word = rd_data;
  assign word_mark = word[60] && !word_half;
  assign word_tag = word[62:61];
  assign word_pixel = word_half ? word[59:30] : word[29:0];

  // Band owed and stream state
  logic streaming;
  logic owed_valid;
  logic [1:0] owed_tag;
  logic owed_pixel;
  logic mark_match;
  logic have_pixel;
  logic consume;
  logic miss;
  logic older;
  logic drop;
  logic word_leaves;

  assign owed_pixel = enable && tick && active;
  assign mark_match = word_valid && word_mark && word_tag == band;
  assign have_pixel = band_first ? mark_match : (streaming && word_valid && !word_mark);
  assign consume = owed_pixel && have_pixel;
  assign miss = owed_pixel && !have_pixel && (band_first || streaming);

  // Between bands keep only a newer band's mark; older tags are leftovers of an abandoned band.
  assign older = owed_valid && (word_tag == owed_tag || word_tag == owed_tag - 2'd1);
  assign drop = word_valid && (!enable || (!streaming && !owed_pixel && (!word_mark || older)));
  assign word_leaves = (consume && word_half) || drop;
  assign rd_pop = word_leaves;

  always_ff @(posedge clk) begin
    if (!rst_n || word_leaves) begin
      word_half <= 1'b0;
    end else if (consume) begin
      word_half <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      streaming <= 1'b0;
      owed_valid <= 1'b0;
      owed_tag <= '0;
    end else if (owed_pixel) begin
      if (band_first) begin
        owed_valid <= 1'b1;
        owed_tag <= band;
      end
      if (miss) begin
        streaming <= 1'b0;
      end else if (band_first) begin
        streaming <= 1'b1;
      end
    end
  end

  // Late pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late <= 1'b0;
      late_band <= '0;
    end else begin
      late <= miss;
      if (miss) begin
        late_band <= band_first ? band : owed_tag;
      end
    end
  end

  // Hold the pixel as read, with its sync bits and whether it was sent
  logic [29:0] pixel_color;
  logic [2:0] pixel_sync;
  logic pixel_sent;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      pixel_color <= '0;
      pixel_sync <= '0;
      pixel_sent <= 1'b0;
    end else if (tick) begin
      pixel_color <= word_pixel;
      pixel_sync <= {active, vsync, hsync};
      pixel_sent <= consume;
    end
  end

  // Build the lane words from the held pixel, so the late consume decision drives one flop instead of every
  // color bit and the parity trees
  logic [29:0] color;
  logic [2:0][11:0] pixel_words;
  logic [2:0][11:0] lane_word;
  logic phase;

  assign color = pixel_sent ? pixel_color : 30'd0;

  for (genvar l = 0; l < 3; l++) begin : g_lane_word
    assign pixel_words[l] = {^{pixel_sync[l], color[10*l +: 10]}, pixel_sync[l], color[10*l +: 10]};
  end

  // Hand the words to the launch flops once per lane-clock period
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      lane_word <= '0;
    end else begin
      phase <= ~phase;
      if (phase) begin
        lane_word <= pixel_words;
      end
    end
  end

  // Launch flops: one plain flop per wire, nothing between flop and pin
  (* keep *) logic [2:0] lane_clock_q;
  (* keep *) logic [2:0][5:0] lane_data_q;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      if (!rst_n) begin
        lane_clock_q[l] <= 1'b0;
      end else begin
        lane_clock_q[l] <= ~lane_clock_q[l];
      end
    end
  end

  // Invert the parity bit on its way into the launch flop, so every word on the wires is odd and the reset value
  // of lane_word goes out as 0x800. Odd parity formed in pixel_words would still send 0x000 after a reset.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      if (!rst_n) begin
        lane_data_q[l] <= '0;
      end else if (phase) begin
        lane_data_q[l] <= lane_word[l][5:0];
      end else begin
        lane_data_q[l] <= {~lane_word[l][11], lane_word[l][10:6]};
      end
    end
  end

  assign lnk_clk0 = lane_clock_q[0];
  assign lnk_clk1 = lane_clock_q[1];
  assign lnk_clk2 = lane_clock_q[2];
  assign lnk_d0 = lane_data_q[0];
  assign lnk_d1 = lane_data_q[1];
  assign lnk_d2 = lane_data_q[2];

endmodule
