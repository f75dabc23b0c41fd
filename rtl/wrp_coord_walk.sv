// Walker span stream

module wrp_coord_walk
  import wrp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [5:0]        last_cell,

  input  logic              walk_start,
  input  logic [1:0]        walk_band,
  input  logic              walk_abort,
  output logic              walk_valid,
  input  logic              walk_ready,
  output span_t             walk_span,

  output logic              setup_req,
  output logic [1:0]        setup_part,
  output logic [3:0]        setup_line,
  output logic [5:0]        setup_cell,
  input  logic              setup_grant,
  input  logic              setup_valid,
  input  logic [2:0]        setup_channel,
  input  logic [20:0]       setup_base,
  input  logic [ACC_W-1:0]  setup_step
);

  localparam int COLORS = 3;
  localparam logic [2:0] LAST_CHANNEL = 3'(2 * COLORS - 1);
  localparam logic [1:0] LAST_COLOR = 2'(COLORS - 1);
  localparam logic [3:0] LAST_SPAN = 4'(CELL_W / SPAN_W - 1);
  localparam logic [3:0] LAST_LINE = 4'(BAND_LINES - 1);

  function automatic logic [COORD_W-1:0] clamp(input logic [ACC_W-1:0] value);
    if (value[ACC_W-1]) begin
      return '0;
    end else if (&value[ACC_W-2:11]) begin
      return 12'd4094;
    end else begin
      return value[ACC_W-2:11];
    end
  endfunction

  // One axis of one color: first pixel of the next span and the step
  typedef struct packed {
    logic [ACC_W-1:0] first;
    logic [ACC_W-1:0] step;
  } axis_t;

  // Step the first pixel eight pixels on
  // The add is split at bit 16 and the upper byte is computed for both carries, to keep the ring loop short.
  function automatic logic [ACC_W-1:0] advance(input axis_t axis);
    logic [ACC_W-1:0] eight;
    logic [16:0] low;
    logic [7:0] high0;
    logic [7:0] high1;

    eight = axis.step << 3;
    low = {1'b0, axis.first[15:0]} + {1'b0, eight[15:0]};
    high0 = axis.first[23:16] + eight[23:16];
    high1 = axis.first[23:16] + eight[23:16] + 8'd1;
    return {low[16] ? high1 : high0, low[15:0]};
  endfunction

  // Step back one pixel from the first pixel of the next span, split at bit 12 for the clamp behind it
  function automatic logic [ACC_W-1:0] step_back(input axis_t axis);
    logic [12:0] low;
    logic [11:0] high0;
    logic [11:0] high1;

    low = {1'b0, axis.first[11:0]} - {1'b0, axis.step[11:0]};
    high0 = axis.first[23:12] - axis.step[23:12];
    high1 = axis.first[23:12] - axis.step[23:12] - 12'd1;
    return {low[12] ? high1 : high0, low[11:0]};
  endfunction

  logic restart;
  logic running;
  logic [1:0] band_tag;

  logic [3:0] span_line;
  logic [5:0] span_cell;
  logic [3:0] span_index;
  logic [1:0] color;
  logic first_in_cell;
  logic last_in_cell;
  logic last_cell_in_line;
  logic last_in_band;
  logic last_color;

  logic setup_done;
  logic setup_pending;
  logic setup_discard;
  logic setup_last;
  logic load;
  logic load_u;
  logic load_v;
  logic ring_loaded;
  axis_t setup_axis;

  logic ends_valid;
  logic ends_stall;
  logic ends_write;
  logic tick;
  logic tick_clk;
  logic ring_u_clk;
  logic ring_v_clk;
  axis_t ring_u [COLORS];
  axis_t ring_v [COLORS];
  logic [1:0] ends_color;
  logic ends_last_in_band;
  logic [COORD_W-1:0] ends_first_u;
  logic [COORD_W-1:0] ends_first_v;
  logic [COORD_W-1:0] u_last;
  logic [COORD_W-1:0] v_last;
  color_span_t span_color;
  color_span_t [COLORS-1:0] out_color;
  logic [1:0] out_band;
  logic out_last_in_band;

  assign restart = walk_start || walk_abort;

  // Band state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (walk_start) begin
      running <= 1'b1;
    end else if (walk_abort) begin
      running <= 1'b0;
    end else if (tick && last_color && last_in_band) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      band_tag <= walk_band;
    end
  end

  // Span position, one color a tick
  assign first_in_cell = (span_index == 4'd0);
  assign last_in_cell = (span_index == LAST_SPAN);
  assign last_cell_in_line = (span_cell == last_cell);
  assign last_in_band = last_in_cell && last_cell_in_line && (span_line == LAST_LINE);
  assign last_color = (color == LAST_COLOR);

  always_ff @(posedge clk) begin
    if (!rst_n || walk_start) begin
      span_line <= 4'd0;
      span_cell <= 6'd0;
      span_index <= 4'd0;
      color <= 2'd0;
    end else if (tick) begin
      if (!last_color) begin
        color <= color + 2'd1;
      end else begin
        color <= 2'd0;
        if (last_in_cell) begin
          span_index <= 4'd0;
          if (last_cell_in_line) begin
            span_cell <= 6'd0;
            span_line <= span_line + 4'd1;
          end else begin
            span_cell <= span_cell + 6'd1;
          end
        end else begin
          span_index <= span_index + 4'd1;
        end
      end
    end
  end

  // Request the next cell setup once the last span of the cell has left the ring
  // The end stage reads the ring tail, which a load would overwrite, so it must be empty too.
  assign setup_req = running && first_in_cell && !ring_loaded && !ends_valid && !setup_done && !setup_pending && !restart;
  assign setup_part = band_tag;

  always_ff @(posedge clk) begin
    if (!rst_n || walk_start) begin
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
  assign setup_last = setup_valid && (setup_channel == LAST_CHANNEL);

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

  // Load the setup into the ring, u and v channels alternating
  assign load = setup_valid && !setup_discard && !restart;
  assign load_u = load && !setup_channel[0];
  assign load_v = load && setup_channel[0];
  assign setup_axis = {setup_base, 3'b000, setup_step};

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      ring_loaded <= 1'b0;
    end else if (load_v && (setup_channel == LAST_CHANNEL)) begin
      ring_loaded <= 1'b1;
    end else if (tick && first_in_cell && last_color) begin
      ring_loaded <= 1'b0;
    end
  end

  // Tick one color from the ring head
  assign ends_stall = ends_valid && walk_valid && !walk_ready;
  assign tick = running && !restart && !ends_stall && (!first_in_cell || ring_loaded);

  wrp_clock_gate u_ring_u_gate (
    .clk     (clk),
    .en      (tick || load_u),
    .test_en (scan_en),
    .gclk    (ring_u_clk)
  );

  wrp_clock_gate u_ring_v_gate (
    .clk     (clk),
    .en      (tick || load_v),
    .test_en (scan_en),
    .gclk    (ring_v_clk)
  );

  wrp_clock_gate u_tick_gate (
    .clk     (clk),
    .en      (tick),
    .test_en (scan_en),
    .gclk    (tick_clk)
  );

  // Step both axes to the next span
  // Each ring holds one axis of the three colors, head first. A tick moves the head to the
  // tail advanced by eight pixels, and a setup enters at the tail.
  always_ff @(posedge ring_u_clk) begin
    for (int c = 0; c < COLORS - 1; c++) begin
      ring_u[c] <= ring_u[c+1];
    end
    if (load_u) begin
      ring_u[COLORS-1] <= setup_axis;
    end else begin
      ring_u[COLORS-1].first <= advance(ring_u[0]);
      ring_u[COLORS-1].step <= ring_u[0].step;
    end
  end

  always_ff @(posedge ring_v_clk) begin
    for (int c = 0; c < COLORS - 1; c++) begin
      ring_v[c] <= ring_v[c+1];
    end
    if (load_v) begin
      ring_v[COLORS-1] <= setup_axis;
    end else begin
      ring_v[COLORS-1].first <= advance(ring_v[0]);
      ring_v[COLORS-1].step <= ring_v[0].step;
    end
  end

  // Keep the clamped first pixel for the span ends
  always_ff @(posedge tick_clk) begin
    ends_color <= color;
    ends_last_in_band <= last_in_band;
    ends_first_u <= clamp(ring_u[0].first);
    ends_first_v <= clamp(ring_v[0].first);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      ends_valid <= 1'b0;
    end else if (tick) begin
      ends_valid <= 1'b1;
    end else if (!ends_stall) begin
      ends_valid <= 1'b0;
    end
  end

  // Step back to the span's last pixel, clamp and order the span ends
  assign u_last = clamp(step_back(ring_u[COLORS-1]));
  assign v_last = clamp(step_back(ring_v[COLORS-1]));

  always_comb begin
    if (ring_u[COLORS-1].step[ACC_W-1]) begin
      span_color.u_min = u_last;
      span_color.u_max = ends_first_u;
    end else begin
      span_color.u_min = ends_first_u;
      span_color.u_max = u_last;
    end
    if (ring_v[COLORS-1].step[ACC_W-1]) begin
      span_color.v_min = v_last;
      span_color.v_max = ends_first_v;
    end else begin
      span_color.v_min = ends_first_v;
      span_color.v_max = v_last;
    end
  end

  assign ends_write = ends_valid && !ends_stall;

  for (genvar c = 0; c < COLORS; c++) begin : g_color
    logic color_clk;
    color_span_t color_q;

    wrp_clock_gate u_color_gate (
      .clk     (clk),
      .en      (ends_write && (ends_color == 2'(c))),
      .test_en (scan_en),
      .gclk    (color_clk)
    );

    always_ff @(posedge color_clk) begin
      color_q <= span_color;
    end

    assign out_color[c] = color_q;

    // Mark the span with the last color
    if (c == COLORS - 1) begin : g_mark
      always_ff @(posedge color_clk) begin
        out_band <= band_tag;
        out_last_in_band <= ends_last_in_band;
      end
    end
  end

  assign walk_span = {out_band, out_last_in_band, out_color};

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      walk_valid <= 1'b0;
    end else if (ends_write && (ends_color == LAST_COLOR)) begin
      walk_valid <= 1'b1;
    end else if (walk_ready) begin
      walk_valid <= 1'b0;
    end
  end

endmodule
