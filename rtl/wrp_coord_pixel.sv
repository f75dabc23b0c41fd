// Pixel coordinate stream

module wrp_coord_pixel
  import wrp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [5:0]             last_cell,

  input  logic                   pix_start,
  input  logic [1:0]             pix_band,
  input  logic                   pix_abort,
  input  logic                   front_en,
  output logic                   pix_busy,
  output logic                   pix_issue,

  output logic                   setup_req,
  output logic [1:0]             setup_part,
  output logic [3:0]             setup_line,
  output logic [5:0]             setup_cell,
  input  logic                   setup_grant,
  input  logic                   setup_valid,
  input  logic [2:0]             setup_channel,
  input  logic [20:0]            setup_base,
  input  logic [ACC_W-1:0]       setup_step,

  input  logic                   abandon_valid,
  input  logic [1:0]             abandon_band,
  output logic                   c3_valid,
  output pixel_key_t             c3_key
);

  localparam int CHANNELS = 6;
  localparam logic [2:0] LAST_CHANNEL = 3'(CHANNELS - 1);
  localparam logic [6:0] LAST_PIXEL = 7'(CELL_W - 1);
  localparam logic [3:0] LAST_LINE = 4'(BAND_LINES - 1);

  function automatic logic kill(input logic [1:0] band);
    return abandon_valid && (band == abandon_band);
  endfunction

  // Add the step in C1
  // The add is split at bit 16 and the upper byte is computed for both carries, so C1 holds no
  // 24-bit ripple and the pixel path keeps its cycle count.
  function automatic logic [ACC_W-1:0] accumulate(input logic [ACC_W-1:0] value,
                                                  input logic [ACC_W-1:0] step);
    logic [16:0] low;
    logic [7:0] high0;
    logic [7:0] high1;

    low = {1'b0, value[15:0]} + {1'b0, step[15:0]};
    high0 = value[23:16] + step[23:16];
    high1 = value[23:16] + step[23:16] + 8'd1;
    return {low[16] ? high1 : high0, low[15:0]};
  endfunction

  logic restart;
  logic running;
  logic [1:0] band_tag;

  logic [3:0] pixel_line;
  logic [5:0] pixel_cell;
  logic [6:0] pixel_index;
  logic first_in_cell;
  logic last_in_cell;
  logic last_cell_in_line;
  logic last_in_band;
  logic issue;

  logic setup_done;
  logic setup_pending;
  logic setup_discard;
  logic setup_last;
  logic next_write;
  logic next_last;
  logic next_ready;
  logic next_valid;
  logic next_hold;
  logic next_clk;
  logic [20:0] next_base [CHANNELS];
  logic [ACC_W-1:0] next_step [CHANNELS];

  logic stage_clk;
  logic acc_clk;
  logic step_clk;

  logic c0_valid;
  pixel_meta_t c0_meta;
  logic c0_first_in_cell;

  logic c1_valid;
  pixel_meta_t c1_meta;
  logic [ACC_W-1:0] acc [CHANNELS];
  logic [ACC_W-1:0] step [CHANNELS];

  logic c2_valid;
  pixel_meta_t c2_meta;
  logic [COORD_W-1:0] coord [CHANNELS];
  logic [FRAC_W-1:0] frac [CHANNELS];

  assign restart = pix_start || pix_abort;

  // Band state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (pix_start) begin
      running <= 1'b1;
    end else if (pix_abort) begin
      running <= 1'b0;
    end else if (issue && last_in_band) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pix_start) begin
      band_tag <= pix_band;
    end
  end

  assign pix_busy = running;

  // Issue position
  assign first_in_cell = (pixel_index == 7'd0);
  assign last_in_cell = (pixel_index == LAST_PIXEL);
  assign last_cell_in_line = (pixel_cell == last_cell);
  assign last_in_band = last_in_cell && last_cell_in_line && (pixel_line == LAST_LINE);

  assign issue = running && front_en && !restart && (!first_in_cell || next_ready);
  assign pix_issue = issue;

  always_ff @(posedge clk) begin
    if (!rst_n || pix_start) begin
      pixel_line <= 4'd0;
      pixel_cell <= 6'd0;
      pixel_index <= 7'd0;
    end else if (issue) begin
      if (last_in_cell) begin
        pixel_index <= 7'd0;
        if (last_cell_in_line) begin
          pixel_cell <= 6'd0;
          pixel_line <= pixel_line + 4'd1;
        end else begin
          pixel_cell <= pixel_cell + 6'd1;
        end
      end else begin
        pixel_index <= pixel_index + 7'd1;
      end
    end
  end

  // Request the next cell setup
  assign setup_req = running && !setup_done && !next_valid && !next_hold && !setup_pending && !restart;
  assign setup_part = band_tag;

  always_ff @(posedge clk) begin
    if (!rst_n || pix_start) begin
      setup_line <= 4'd0;
      setup_cell <= 6'd0;
      setup_done <= 1'b0;
    end else if (setup_grant) begin
      if (setup_cell == last_cell) begin
        setup_cell <= 6'd0;
        setup_line <= setup_line + 4'd1;
        setup_done <= (setup_line == LAST_LINE);
      end else begin
        setup_cell <= setup_cell + 6'd1;
      end
    end
  end

  // Drop a result that was requested before a restart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_pending <= 1'b0;
      setup_discard <= 1'b0;
    end else begin
      if (setup_grant) begin
        setup_pending <= 1'b1;
      end else if (setup_last) begin
        setup_pending <= 1'b0;
      end
      if (setup_last) begin
        setup_discard <= 1'b0;
      end else if (restart && setup_pending) begin
        setup_discard <= 1'b1;
      end
    end
  end

  assign setup_last = setup_valid && (setup_channel == LAST_CHANNEL);
  assign next_write = setup_valid && !setup_discard && !restart;
  assign next_last = next_write && (setup_channel == LAST_CHANNEL);

  // Let the first pixel of a cell issue with the last channel of its setup
  assign next_ready = next_valid || next_last;

  // Hold the next setup until its first pixel has left C1
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      next_valid <= 1'b0;
    end else if (issue && first_in_cell) begin
      next_valid <= 1'b0;
    end else if (next_last) begin
      next_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_hold <= 1'b0;
    end else if (issue && first_in_cell) begin
      next_hold <= 1'b1;
    end else if (front_en || !c0_valid) begin
      next_hold <= 1'b0;
    end
  end

  // Shift the setup in one channel a cycle
  wrp_clock_gate u_next_gate (
    .clk     (clk),
    .en      (next_write),
    .test_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge next_clk) begin
    for (int j = 0; j < CHANNELS - 1; j++) begin
      next_base[j] <= next_base[j+1];
      next_step[j] <= next_step[j+1];
    end
    next_base[CHANNELS-1] <= setup_base;
    next_step[CHANNELS-1] <= setup_step;
  end

  // Gate the C0 to C3 data registers
  wrp_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (front_en),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  // Track valid pixels on the free clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
    end else if (front_en) begin
      c0_valid <= issue && !kill(band_tag);
      c1_valid <= c0_valid && !kill(c0_meta.band);
      c2_valid <= c1_valid && !kill(c1_meta.band);
      c3_valid <= c2_valid && !kill(c2_meta.band);
    end else begin
      c0_valid <= c0_valid && !kill(c0_meta.band);
      c1_valid <= c1_valid && !kill(c1_meta.band);
      c2_valid <= c2_valid && !kill(c2_meta.band);
      c3_valid <= c3_valid && !kill(c3_key.meta.band);
    end
  end

  // C0: register the issued pixel
  always_ff @(posedge stage_clk) begin
    c0_meta.band <= band_tag;
    c0_meta.first_in_band <= first_in_cell && (pixel_cell == 6'd0) && (pixel_line == 4'd0);
    c0_meta.last_in_band <= last_in_band;
    c0_meta.last_in_span <= (pixel_index[2:0] == 3'd7);
    c0_first_in_cell <= first_in_cell;
  end

  // C1: accumulate
  always_ff @(posedge stage_clk) begin
    c1_meta <= c0_meta;
  end

  wrp_clock_gate u_acc_gate (
    .clk     (clk),
    .en      (front_en && c0_valid),
    .test_en (scan_en),
    .gclk    (acc_clk)
  );

  wrp_clock_gate u_step_gate (
    .clk     (clk),
    .en      (front_en && c0_valid && c0_first_in_cell),
    .test_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge acc_clk) begin
    for (int j = 0; j < CHANNELS; j++) begin
      if (c0_first_in_cell) begin
        acc[j] <= {next_base[j], 3'b000};
      end else begin
        acc[j] <= accumulate(acc[j], step[j]);
      end
    end
  end

  always_ff @(posedge step_clk) begin
    for (int j = 0; j < CHANNELS; j++) begin
      step[j] <= next_step[j];
    end
  end

  // C2: clamp and split integer and fraction
  always_ff @(posedge stage_clk) begin
    c2_meta <= c1_meta;
    for (int j = 0; j < CHANNELS; j++) begin
      if (acc[j][ACC_W-1]) begin
        coord[j] <= '0;
        frac[j] <= '0;
      end else if (&acc[j][ACC_W-2:11]) begin
        coord[j] <= 12'd4094;
        frac[j] <= 6'd63;
      end else begin
        coord[j] <= acc[j][ACC_W-2:11];
        frac[j] <= acc[j][10:5];
      end
    end
  end

  // C3: bank keys for each color
  always_ff @(posedge stage_clk) begin
    c3_key.meta <= c2_meta;
    for (int c = 0; c < 3; c++) begin
      logic [COORD_W-1:0] u0;
      logic [COORD_W-1:0] v0;
      logic [COORD_W-1:1] u_pair;
      logic [COORD_W-1:1] v_pair;
      u0 = coord[2*c];
      v0 = coord[2*c+1];
      u_pair = u0[COORD_W-1:1] + 11'd1;
      v_pair = v0[COORD_W-1:1] + 11'd1;
      for (int k = 0; k < 4; k++) begin
        logic [COORD_W-1:1] x;
        logic [COORD_W-1:1] y;

        // Step to the next texel only from an odd one into an even bank
        x = (u0[0] && !k[0]) ? u_pair : u0[COORD_W-1:1];
        y = (v0[0] && !k[1]) ? v_pair : v0[COORD_W-1:1];
        c3_key.color[c].bank[k].tile_x <= x[COORD_W-1:3];
        c3_key.color[c].bank[k].tile_y <= y[COORD_W-1:3];
        c3_key.color[c].bank[k].half <= y[2];
        c3_key.color[c].bank[k].lane <= {y[1], x[2:1]};
      end
      c3_key.color[c].frac_u <= frac[2*c];
      c3_key.color[c].frac_v <= frac[2*c+1];
      c3_key.color[c].odd_u <= u0[0];
      c3_key.color[c].odd_v <= v0[0];
    end
  end

endmodule
