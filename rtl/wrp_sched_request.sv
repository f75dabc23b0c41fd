// Fetch request queue and address pipeline

module wrp_sched_request
  import wrp_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                clear,
  input  logic                fab_alive,
  input  logic                config_open,
  input  logic [31:0]         eye_base,
  input  logic [9:0]          eye_pitch,

  // records from the tag table, one per tile
  input  logic                push,
  input  logic [SLOT_W-1:0]   push_slot,
  input  logic [TILE_W-1:0]   push_tile_x,
  input  logic [TILE_W-1:0]   push_tile_y,
  input  logic [5:0]          push_mask,
  input  logic [1:0]          push_band,
  output logic                room,
  output logic                idle,

  // one beat a request to wrp_fetch
  output logic                treq_valid,
  input  logic                treq_ready,
  output logic [39:0]         treq_addr,
  output logic [SLOT_W-1:0]   treq_slot,
  output logic                treq_half,
  output logic [1:0]          treq_color,

  // bands whose reads a fab reset lost
  input  logic                fill_valid,
  output logic                lost_valid,
  output logic [3:0]          lost_bands
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int INDEX_W = 20;

  logic                       flush;
  logic [31:0]                eye_base_q;
  logic [9:0]                 eye_pitch_q;
  logic [11:0]                pitch_triple_q;

  // Stage A: record
  logic                       a_valid_q;
  logic [SLOT_W-1:0]          a_slot_q;
  logic [TILE_W-1:0]          a_tile_x_q;
  logic [TILE_W-1:0]          a_tile_y_q;
  logic [5:0]                 a_mask_q;
  logic [1:0]                 a_band_q;
  logic                       a_clk;

  // Stage B: tile index in carry-save form
  logic                       b_valid_q;
  logic [SLOT_W-1:0]          b_slot_q;
  logic [5:0]                 b_mask_q;
  logic [INDEX_W-1:0]         b_sum_q;
  logic [INDEX_W-1:0]         b_carry_q;
  logic                       b_clk;
  logic [5:0][INDEX_W-1:0]    row;
  logic [1:0][INDEX_W-1:0]    level_a;
  logic [1:0][INDEX_W-1:0]    level_b;
  logic [1:0][INDEX_W-1:0]    level_c;
  logic [1:0][INDEX_W-1:0]    level_d;

  // Stage C: tile index
  logic                       c_valid_q;
  logic [SLOT_W-1:0]          c_slot_q;
  logic [5:0]                 c_mask_q;
  logic [INDEX_W-1:0]         c_index_q;
  logic                       c_clk;

  // Queue of tile records
  logic [DEPTH-1:0]                  queue_clk;
  logic [DEPTH-1:0][SLOT_W-1:0]      queue_slot_q;
  logic [DEPTH-1:0][5:0]             queue_mask_q;
  logic [DEPTH-1:0][16:0]           queue_low_q;
  logic [DEPTH-1:0][3:0]             queue_high_q;
  logic [POINTER_W-1:0]              queue_head_q;
  logic [POINTER_W-1:0]              queue_tail_q;
  logic [POINTER_W:0]                queue_count_q;
  logic                              queue_push;
  logic                              queue_pop;

  // Current record
  logic                       current_valid_q;
  logic [SLOT_W-1:0]          current_slot_q;
  logic [5:0]                 current_mask_q;
  logic [16:0]                current_low_q;
  logic [3:0]                 current_high_q;
  logic                       current_clk;
  logic                       current_load;
  logic [5:0]                 beat_onehot;
  logic [2:0]                 beat_unit;
  logic                       beat_take;
  logic                       current_last;

  logic                       out_free;
  logic                       out_clk;

  logic                       fab_alive_q;
  logic [3:0][8:0]            outstanding_q;
  logic [3:0]                 busy_q;
  logic [1:0]                 oldest_q;
  logic [1:0]                 oldest;
  logic [2:0]                 push_beats;
  logic                       count_valid_q;
  logic [1:0]                 count_band_q;
  logic [2:0]                 count_beats_q;
  logic [3:0]                 count_add;
  logic [3:0]                 count_sub;

  assign flush = clear | ~fab_alive;

  // Keep the eye buffer address while reads are issued, because a register reset can change it before they drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eye_base_q <= '0;
      eye_pitch_q <= '0;
    end else if (config_open) begin
      eye_base_q <= eye_base;
      eye_pitch_q <= eye_pitch;
    end
  end

  // Triple the pitch for the radix-4 rows; the pitch settles while the configuration is open
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pitch_triple_q <= '0;
    end else begin
      pitch_triple_q <= {1'b0, eye_pitch_q, 1'b0} + {2'b0, eye_pitch_q};
    end
  end

  // Register the record
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      a_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
      c_valid_q <= 1'b0;
    end else begin
      a_valid_q <= push;
      b_valid_q <= a_valid_q;
      c_valid_q <= b_valid_q;
    end
  end

  wrp_clock_gate u_a_gate (
    .clk     (clk),
    .en      (push),
    .test_en (scan_en),
    .gclk    (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_slot_q <= push_slot;
    a_tile_x_q <= push_tile_x;
    a_tile_y_q <= push_tile_y;
    a_mask_q <= push_mask;
    a_band_q <= push_band;
  end

  // Multiply the tile row by the pitch two bits at a time and add the column, leaving a sum and a carry
  function automatic logic [INDEX_W-1:0] multiple(input logic [1:0] digit);
    case (digit)
      2'd0: return '0;
      2'd1: return INDEX_W'(eye_pitch_q);
      2'd2: return INDEX_W'({eye_pitch_q, 1'b0});
      default: return INDEX_W'(pitch_triple_q);
    endcase
  endfunction

  function automatic logic [1:0][INDEX_W-1:0] compress(input logic [INDEX_W-1:0] first,
                                                       input logic [INDEX_W-1:0] second,
                                                       input logic [INDEX_W-1:0] third);
    logic [1:0][INDEX_W-1:0] result;
    result[0] = first ^ second ^ third;
    result[1] = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  always_comb begin
    row[0] = multiple(a_tile_y_q[1:0]);
    row[1] = multiple(a_tile_y_q[3:2]) << 2;
    row[2] = multiple(a_tile_y_q[5:4]) << 4;
    row[3] = multiple(a_tile_y_q[7:6]) << 6;
    row[4] = multiple({1'b0, a_tile_y_q[8]}) << 8;
    row[5] = INDEX_W'(a_tile_x_q);
    level_a = compress(row[0], row[1], row[2]);
    level_b = compress(row[3], row[4], row[5]);
    level_c = compress(level_a[0], level_a[1], level_b[0]);
    level_d = compress(level_c[0], level_c[1], level_b[1]);
  end

  wrp_clock_gate u_b_gate (
    .clk     (clk),
    .en      (a_valid_q),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_slot_q <= a_slot_q;
    b_mask_q <= a_mask_q;
    b_sum_q <= level_d[0];
    b_carry_q <= level_d[1];
  end

  // Add the sum and the carry
  wrp_clock_gate u_c_gate (
    .clk     (clk),
    .en      (b_valid_q),
    .test_en (scan_en),
    .gclk    (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_slot_q <= b_slot_q;
    c_mask_q <= b_mask_q;
    c_index_q <= b_sum_q + b_carry_q;
  end

  // Queue the record with the low half of its address added
  assign queue_push = c_valid_q;
  assign room = (queue_count_q + (POINTER_W + 1)'(a_valid_q) + (POINTER_W + 1)'(b_valid_q) + (POINTER_W + 1)'(c_valid_q)) < (POINTER_W + 1)'(DEPTH);

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic [SLOT_W-1:0]  slot;
    logic [5:0]         mask;
    logic [16:0]        low;
    logic [3:0]         high;

    wrp_clock_gate u_queue_gate (
      .clk     (clk),
      .en      (queue_push & (queue_tail_q == POINTER_W'(i))),
      .test_en (scan_en),
      .gclk    (queue_clk[i])
    );

    always_ff @(posedge queue_clk[i]) begin
      slot <= c_slot_q;
      mask <= c_mask_q;
      low <= {1'b0, eye_base_q[15:0]} + {1'b0, c_index_q[15:0]};
      high <= c_index_q[19:16];
    end

    assign queue_slot_q[i] = slot;
    assign queue_mask_q[i] = mask;
    assign queue_low_q[i] = low;
    assign queue_high_q[i] = high;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push) begin
        queue_tail_q <= queue_tail_q + 1'b1;
      end
      if (queue_pop) begin
        queue_head_q <= queue_head_q + 1'b1;
      end
      queue_count_q <= queue_count_q + (POINTER_W + 1)'(queue_push) - (POINTER_W + 1)'(queue_pop);
    end
  end

  // Pick the next beat of the current record
  always_comb begin
    beat_onehot = current_mask_q & ~(current_mask_q - 1'b1);
    beat_unit = '0;
    for (int u = 0; u < 6; u++) begin
      if (beat_onehot[u]) begin
        beat_unit = 3'(u);
      end
    end
  end

  assign out_free = ~treq_valid | treq_ready;
  assign beat_take = current_valid_q & out_free;
  assign current_last = (current_mask_q & ~beat_onehot) == 6'd0;
  assign current_load = (~current_valid_q | (beat_take & current_last)) & (queue_count_q != '0);
  assign queue_pop = current_load;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      current_valid_q <= 1'b0;
    end else if (current_load) begin
      current_valid_q <= 1'b1;
    end else if (beat_take && current_last) begin
      current_valid_q <= 1'b0;
    end
  end

  wrp_clock_gate u_current_gate (
    .clk     (clk),
    .en      (current_load | beat_take),
    .test_en (scan_en),
    .gclk    (current_clk)
  );

  // The record address is added in two halves, so no carry chain is longer than 17 bits
  always_ff @(posedge current_clk) begin
    if (current_load) begin
      current_slot_q <= queue_slot_q[queue_head_q];
      current_mask_q <= queue_mask_q[queue_head_q];
      current_low_q <= queue_low_q[queue_head_q];
      current_high_q <= queue_high_q[queue_head_q];
    end else begin
      current_mask_q <= current_mask_q & ~beat_onehot;
    end
  end

  // Beat register
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      treq_valid <= 1'b0;
    end else if (out_free) begin
      treq_valid <= beat_take;
    end
  end

  wrp_clock_gate u_out_gate (
    .clk     (clk),
    .en      (beat_take),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    treq_addr[39:24] <= eye_base_q[31:16] + 16'(current_high_q) + 16'(current_low_q[16]);
    treq_addr[23:8] <= current_low_q[15:0];
    treq_addr[7:5] <= beat_unit;
    treq_addr[4:0] <= '0;
    treq_slot <= current_slot_q;
    treq_half <= beat_unit > 3'd2;
    treq_color <= (beat_unit > 3'd2) ? 2'(beat_unit - 3'd3) : beat_unit[1:0];
  end

  // Count the reads of each band still to complete; fills return in request order, so each belongs to the oldest
  // band. A record is counted one cycle after stage A from registers of its own that no flush clears, and a busy
  // flag per band holds a nonzero count.
  always_comb begin
    push_beats = '0;
    for (int u = 0; u < 6; u++) begin
      push_beats = push_beats + 3'(a_mask_q[u]);
    end
    oldest = oldest_q;
    for (int k = 3; k >= 0; k--) begin
      if (busy_q[oldest_q + 2'(k)]) begin
        oldest = oldest_q + 2'(k);
      end
    end
    for (int t = 0; t < 4; t++) begin
      count_add[t] = count_valid_q & (count_band_q == 2'(t)) & (count_beats_q != '0);
      count_sub[t] = fill_valid & (oldest == 2'(t)) & busy_q[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count_valid_q <= 1'b0;
      count_band_q <= '0;
      count_beats_q <= '0;
    end else begin
      count_valid_q <= a_valid_q;
      count_band_q <= a_band_q;
      count_beats_q <= push_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fab_alive_q <= 1'b0;
      outstanding_q <= '0;
      busy_q <= '0;
      oldest_q <= '0;
      lost_valid <= 1'b0;
      lost_bands <= '0;
    end else begin
      fab_alive_q <= fab_alive;
      lost_valid <= 1'b0;
      if (fab_alive && !fab_alive_q) begin
        lost_valid <= 1'b1;
        lost_bands <= busy_q;
        outstanding_q <= '0;
        busy_q <= '0;
      end else begin
        oldest_q <= oldest;
        for (int t = 0; t < 4; t++) begin
          outstanding_q[t] <= outstanding_q[t] + (count_add[t] ? 9'(count_beats_q) : 9'd0) - (count_sub[t] ? 9'd1 : 9'd0);
          busy_q[t] <= count_add[t] | (busy_q[t] & ~(count_sub[t] & (outstanding_q[t] == 9'd1)));
        end
        if (busy_q == '0 && count_valid_q) begin
          oldest_q <= count_band_q;
        end
      end
    end
  end

  assign idle = ~a_valid_q & ~b_valid_q & ~c_valid_q & (queue_count_q == '0) & ~current_valid_q & ~treq_valid;

endmodule
