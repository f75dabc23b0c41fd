// Fetch walker, span footprints to tile lookups

module wrp_sched_walker
  import wrp_pkg::*;
#(
  parameter int TAG_ENTRIES = 64,
  parameter int SPAN_INDEX_W = 13
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     clear,
  input  logic                     stop,

  // span stream from wrp_coord
  input  logic                     walk_begin,
  input  logic                     walk_valid,
  output logic                     walk_ready,
  input  span_t                    walk_span,
  output logic                     walk_done,

  input  logic                     abandon_valid,
  input  logic [BAND_TAG_W-1:0]    abandon_band,

  // one lookup a cycle to the tag table
  output logic                     lookup_valid,
  input  logic                     lookup_ready,
  output logic [TILE_W-1:0]        lookup_tile_x,
  output logic [TILE_W-1:0]        lookup_tile_y,
  output logic [5:0]               lookup_need,
  output logic [BAND_TAG_W-1:0]    lookup_band,
  output logic [SPAN_INDEX_W-1:0]  lookup_span,
  output logic                     lookup_span_last,
  output logic                     lookup_band_last
);

  localparam int HALF_ROW_W = COORD_W - 2;

  // Span counter within the band
  logic [SPAN_INDEX_W-1:0]               span_count_q;

  // W1: per-color tile columns and half rows
  logic                                  w1_valid_q;
  logic [BAND_TAG_W-1:0]                 w1_band_q;
  logic                                  w1_last_q;
  logic [SPAN_INDEX_W-1:0]               w1_span_q;
  logic [2:0][TILE_W-1:0]                w1_column_low_q;
  logic [2:0][TILE_W-1:0]                w1_column_high_q;
  logic [2:0][HALF_ROW_W-1:0]            w1_row_low_q;
  logic [2:0][HALF_ROW_W-1:0]            w1_row_high_q;
  logic                                  w1_clk;
  logic                                  w1_load;

  // W2: union box and tile iterator
  logic                                  w2_valid_q;
  logic [BAND_TAG_W-1:0]                 w2_band_q;
  logic                                  w2_last_q;
  logic [SPAN_INDEX_W-1:0]               w2_span_q;
  logic [2:0][TILE_W-1:0]                w2_column_low_q;
  logic [2:0][TILE_W-1:0]                w2_column_high_q;
  logic [2:0][HALF_ROW_W-1:0]            w2_row_low_q;
  logic [2:0][HALF_ROW_W-1:0]            w2_row_high_q;
  logic [TILE_W-1:0]                     w2_box_x_high_q;
  logic [TILE_W-1:0]                     w2_box_y_low_q;
  logic [TILE_W-1:0]                     w2_box_y_high_q;
  logic [TILE_W-1:0]                     w2_x_q;
  logic [TILE_W-1:0]                     w2_y_q;
  logic                                  w2_clk;
  logic                                  w2_load;
  logic                                  w2_step;
  logic                                  w2_end;
  logic [5:0]                            w2_need;
  logic [$clog2(TAG_ENTRIES+1):0]        w2_used_q;

  logic [TILE_W-1:0]                     box_x_low;
  logic [TILE_W-1:0]                     box_x_high;
  logic [TILE_W-1:0]                     box_y_low;
  logic [TILE_W-1:0]                     box_y_high;

  logic                                  out_clk;
  logic                                  out_load;
  logic                                  accept;
  logic                                  w1_kill;
  logic                                  w2_kill;
  logic                                  out_kill;

  assign w1_kill = abandon_valid & (w1_band_q == abandon_band);
  assign w2_kill = abandon_valid & (w2_band_q == abandon_band);
  assign out_kill = abandon_valid & (lookup_band == abandon_band);

  // Move the lookup register, the iterator, then the span registers
  assign out_load = ~lookup_valid | lookup_ready;
  assign w2_step = w2_valid_q & out_load & ~w2_kill & ~stop;
  assign w2_end = (w2_x_q == w2_box_x_high_q) & (w2_y_q == w2_box_y_high_q);
  assign w2_load = w1_valid_q & ~w1_kill & ~stop & (~w2_valid_q | (w2_step & w2_end));
  assign walk_ready = ~stop & ~w1_valid_q;
  assign accept = walk_valid & walk_ready;
  assign w1_load = accept & ~(abandon_valid & (walk_span.band == abandon_band));
  assign walk_done = accept & walk_span.last_in_band;

  // Count spans of the band
  always_ff @(posedge clk) begin
    if (!rst_n || clear || walk_begin) begin
      span_count_q <= '0;
    end else if (accept) begin
      span_count_q <= span_count_q + 1'b1;
    end
  end

  // Load tile columns and half rows per color
  always_ff @(posedge clk) begin
    if (!rst_n || clear || stop) begin
      w1_valid_q <= 1'b0;
    end else if (w1_load) begin
      w1_valid_q <= 1'b1;
    end else if (w2_load || w1_kill) begin
      w1_valid_q <= 1'b0;
    end
  end

  wrp_clock_gate u_w1_gate (
    .clk     (clk),
    .en      (w1_load),
    .test_en (scan_en),
    .gclk    (w1_clk)
  );

  // The footprint reaches one texel past the maximum, so the increments carry into the next tile or half
  always_ff @(posedge w1_clk) begin
    w1_band_q <= walk_span.band;
    w1_last_q <= walk_span.last_in_band;
    w1_span_q <= span_count_q;
    for (int c = 0; c < 3; c++) begin
      w1_column_low_q[c] <= walk_span.color[c].u_min[COORD_W-1:3];
      w1_column_high_q[c] <= walk_span.color[c].u_max[COORD_W-1:3] + TILE_W'(&walk_span.color[c].u_max[2:0]);
      w1_row_low_q[c] <= walk_span.color[c].v_min[COORD_W-1:2];
      w1_row_high_q[c] <= walk_span.color[c].v_max[COORD_W-1:2] + HALF_ROW_W'(&walk_span.color[c].v_max[1:0]);
    end
  end

  // Largest and smallest of three, from three compares made side by side
  function automatic logic [TILE_W-1:0] largest(input logic [TILE_W-1:0] first,
                                                input logic [TILE_W-1:0] second,
                                                input logic [TILE_W-1:0] third);
    logic first_wins;
    logic second_wins;
    first_wins = (first >= second) & (first >= third);
    second_wins = second >= third;
    if (first_wins) begin
      return first;
    end else if (second_wins) begin
      return second;
    end
    return third;
  endfunction

  function automatic logic [TILE_W-1:0] smallest(input logic [TILE_W-1:0] first,
                                                 input logic [TILE_W-1:0] second,
                                                 input logic [TILE_W-1:0] third);
    logic first_wins;
    logic second_wins;
    first_wins = (first <= second) & (first <= third);
    second_wins = second <= third;
    if (first_wins) begin
      return first;
    end else if (second_wins) begin
      return second;
    end
    return third;
  endfunction

  // Union box of the three colors. Halving a half row keeps its order, so the tile rows are compared directly.
  assign box_x_low = smallest(w1_column_low_q[0], w1_column_low_q[1], w1_column_low_q[2]);
  assign box_x_high = largest(w1_column_high_q[0], w1_column_high_q[1], w1_column_high_q[2]);
  assign box_y_low = smallest(w1_row_low_q[0][HALF_ROW_W-1:1], w1_row_low_q[1][HALF_ROW_W-1:1], w1_row_low_q[2][HALF_ROW_W-1:1]);
  assign box_y_high = largest(w1_row_high_q[0][HALF_ROW_W-1:1], w1_row_high_q[1][HALF_ROW_W-1:1], w1_row_high_q[2][HALF_ROW_W-1:1]);

  always_ff @(posedge clk) begin
    if (!rst_n || clear || stop) begin
      w2_valid_q <= 1'b0;
    end else if (w2_load) begin
      w2_valid_q <= 1'b1;
    end else if ((w2_step && w2_end) || w2_kill) begin
      w2_valid_q <= 1'b0;
    end
  end

  wrp_clock_gate u_w2_gate (
    .clk     (clk),
    .en      (w2_load | w2_step),
    .test_en (scan_en),
    .gclk    (w2_clk)
  );

  // Walk the box column by column, top to bottom, the order in which pixels reach the tiles
  always_ff @(posedge w2_clk) begin
    if (w2_load) begin
      w2_band_q <= w1_band_q;
      w2_last_q <= w1_last_q;
      w2_span_q <= w1_span_q;
      w2_column_low_q <= w1_column_low_q;
      w2_column_high_q <= w1_column_high_q;
      w2_row_low_q <= w1_row_low_q;
      w2_row_high_q <= w1_row_high_q;
      w2_box_x_high_q <= box_x_high;
      w2_box_y_low_q <= box_y_low;
      w2_box_y_high_q <= box_y_high;
      w2_x_q <= box_x_low;
      w2_y_q <= box_y_low;
    end else if (w2_y_q == w2_box_y_high_q) begin
      w2_x_q <= w2_x_q + 1'b1;
      w2_y_q <= w2_box_y_low_q;
    end else begin
      w2_y_q <= w2_y_q + 1'b1;
    end
  end

  // Halves and colors that touch this tile
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int c = 0; c < 3; c++) begin
        w2_need[3 * h + c] = (w2_x_q >= w2_column_low_q[c])
                           & (w2_x_q <= w2_column_high_q[c])
                           & ({w2_y_q, h[0]} >= w2_row_low_q[c])
                           & ({w2_y_q, h[0]} <= w2_row_high_q[c]);
      end
    end
  end

  // Count the entries a span uses
  always_ff @(posedge clk) begin
    if (!rst_n || clear || w2_load) begin
      w2_used_q <= '0;
    end else if (w2_step && w2_need != 6'd0) begin
      w2_used_q <= w2_used_q + 1'b1;
    end
  end

  // Judge the checks only after a reset has acted. The flag is two-state, so simulation starts it
  // at 0 from any start state, and it drives nothing but the checks.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that no span needs more than a quarter of the table
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && w2_step && w2_end) begin
      assert (32'(w2_used_q) + 32'(w2_need != 6'd0) <= TAG_ENTRIES / 4);
    end
  end

  // Lookup register
  always_ff @(posedge clk) begin
    if (!rst_n || clear || stop) begin
      lookup_valid <= 1'b0;
    end else if (out_load) begin
      lookup_valid <= w2_step;
    end else if (out_kill) begin
      lookup_valid <= 1'b0;
    end
  end

  wrp_clock_gate u_out_gate (
    .clk     (clk),
    .en      (w2_step),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    lookup_tile_x <= w2_x_q;
    lookup_tile_y <= w2_y_q;
    lookup_need <= w2_need;
    lookup_band <= w2_band_q;
    lookup_span <= w2_span_q;
    lookup_span_last <= w2_end;
    lookup_band_last <= w2_end & w2_last_q;
  end

endmodule
