// Compare input, replay queue and pipeline stall

module wrp_sched_replay
  import wrp_pkg::*;
#(
  parameter int SPAN_INDEX_W = 13
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              clear,
  input  logic                              stop,

  // C3 from wrp_coord
  input  logic                              c3_valid,
  input  pixel_key_t                        c3_key,
  output logic                              front_en,
  output logic                              back_en,

  // C4 compare in the tag table
  output logic                              compare_load,
  output logic [2:0][1:0][TILE_W-1:0]       compare_tile_x,
  output logic [2:0][1:0][TILE_W-1:0]       compare_tile_y,
  output logic [2:0][1:0]                   compare_half,
  input  logic [BAND_TAG_W-1:0]             cover_band,
  input  logic [SPAN_INDEX_W-1:0]           cover_count,
  input  logic [3:0]                        cover_complete,

  // C5 hit encode from the tag table
  input  logic [11:0]                       port_hit,
  input  logic [11:0][SLOT_W-1:0]           port_slot,
  output logic                              c5_valid,
  output pixel_read_t                       c5_read,
  output logic                              check_valid,
  output logic [BAND_TAG_W-1:0]             check_band,
  output logic [2:0][1:0][TILE_W-1:0]       check_tile_x,
  output logic [2:0][1:0][TILE_W-1:0]       check_tile_y,
  output logic [2:0][1:0]                   check_half,

  input  logic                              almost_full,
  input  logic                              bp_off,
  input  logic                              abandon_valid,
  input  logic [BAND_TAG_W-1:0]             abandon_band
);

  // A pixel as kept for a second compare
  typedef struct packed {
    logic [1:0][TILE_W-1:0] tile_x;
    logic [1:0][TILE_W-1:0] tile_y;
    logic [1:0]             half;
    logic [3:0][LANE_W-1:0] lane;
    logic [FRAC_W-1:0]      frac_u;
    logic [FRAC_W-1:0]      frac_v;
    logic                   odd_u;
    logic                   odd_v;
  } color_entry_t;

  typedef struct packed {
    pixel_meta_t             meta;
    logic [SPAN_INDEX_W-1:0] span;
    color_entry_t [2:0]      color;
  } element_t;

  // Two places hold every pixel caught by one stall
  localparam int SLOTS = 2;

  logic [SPAN_INDEX_W-1:0]   c3_count_q;
  logic [SPAN_INDEX_W-1:0]   c3_span;
  element_t                  c3_element;

  element_t [SLOTS-1:0]      element_q;
  logic [SLOTS-1:0]          element_valid_q;
  logic [SLOTS-1:0]          element_clk;
  logic [1:0]                head_q;
  logic [1:0]                tail_q;
  logic [1:0]                compare_q;
  logic [1:0]                head_next;
  logic [1:0]                tail_next;
  logic [1:0]                compare_next;
  logic                      empty;

  (* keep *) logic           run_q;
  logic                      run_next;
  logic                      front_next;
  logic                      front_q;

  logic                      from_c3;
  logic                      compare_valid;
  element_t                  compare_element;
  logic                      compare_cover;
  logic                      write_c3;

  logic                      c5_valid_q;
  logic [1:0]                c5_index_q;
  logic                      c5_cover_q;
  element_t                  c5_element;
  logic                      c5_element_valid;
  logic                      c5_at_head;
  logic                      pixel_hit;
  logic                      c5_ok;
  logic                      pass;
  logic                      fail;
  logic                      hold_back;
  logic                      go;

  function automatic logic kill(input logic [BAND_TAG_W-1:0] band);
    return abandon_valid & (band == abandon_band);
  endfunction

  // Span of the pixel at C3
  assign c3_span = c3_key.meta.first_in_band ? '0 : c3_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      c3_count_q <= '0;
    end else if (front_q && c3_valid) begin
      c3_count_q <= c3_span + SPAN_INDEX_W'(c3_key.meta.last_in_span);
    end
  end

  // Keep one tile column and row per parity; the key of bank (px, py) is (tile_x[px], tile_y[py])
  always_comb begin
    c3_element.meta = c3_key.meta;
    c3_element.span = c3_span;
    for (int c = 0; c < 3; c++) begin
      for (int p = 0; p < 2; p++) begin
        c3_element.color[c].tile_x[p] = c3_key.color[c].bank[p].tile_x;
        c3_element.color[c].tile_y[p] = c3_key.color[c].bank[2 * p].tile_y;
        c3_element.color[c].half[p] = c3_key.color[c].bank[2 * p].half;
      end
      for (int k = 0; k < 4; k++) begin
        c3_element.color[c].lane[k] = c3_key.color[c].bank[k].lane;
      end
      c3_element.color[c].frac_u = c3_key.color[c].frac_u;
      c3_element.color[c].frac_v = c3_key.color[c].frac_v;
      c3_element.color[c].odd_u = c3_key.color[c].odd_u;
      c3_element.color[c].odd_v = c3_key.color[c].odd_v;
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

  // Check that the bank keys share columns and rows by parity
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && front_q && c3_valid) begin
      for (int c = 0; c < 3; c++) begin
        assert (c3_key.color[c].bank[2].tile_x == c3_key.color[c].bank[0].tile_x);
        assert (c3_key.color[c].bank[3].tile_x == c3_key.color[c].bank[1].tile_x);
        assert (c3_key.color[c].bank[1].tile_y == c3_key.color[c].bank[0].tile_y);
        assert (c3_key.color[c].bank[3].tile_y == c3_key.color[c].bank[2].tile_y);
        assert (c3_key.color[c].bank[1].half == c3_key.color[c].bank[0].half);
        assert (c3_key.color[c].bank[3].half == c3_key.color[c].bank[2].half);
      end
    end
  end

  // Select the compare input: C3 while front_en is 1, otherwise the queue
  assign empty = head_q == tail_q;
  assign from_c3 = front_q;
  assign compare_valid = from_c3 ? c3_valid : (compare_q != tail_q);
  assign compare_element = from_c3 ? c3_element : element_q[compare_q[0]];
  assign compare_load = compare_valid;
  assign write_c3 = from_c3 & c3_valid;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      compare_tile_x[c] = compare_element.color[c].tile_x;
      compare_tile_y[c] = compare_element.color[c].tile_y;
      compare_half[c] = compare_element.color[c].half;
    end
  end

  // A pixel may hit only once the walker has looked up its whole span
  assign compare_cover = cover_complete[compare_element.meta.band]
                       | ((cover_band == compare_element.meta.band) & (compare_element.span < cover_count));

  // C5 decision
  assign c5_element = element_q[c5_index_q[0]];
  assign c5_element_valid = element_valid_q[c5_index_q[0]] & ~kill(c5_element.meta.band);
  assign c5_at_head = c5_valid_q & (c5_index_q == head_q) & ~empty;
  assign pixel_hit = (&port_hit) & c5_cover_q;
  assign c5_ok = c5_at_head & (pixel_hit | ~c5_element_valid);
  assign pass = run_q & c5_ok;
  assign fail = ~empty & ~c5_ok;
  assign hold_back = almost_full & ~bp_off;
  assign go = ~hold_back & (empty | c5_ok);

  assign head_next = head_q + 2'(pass);
  assign tail_next = tail_q + 2'(write_c3);

  // Next enables: a miss seen here in cycle t+1 turns the enables off in t+2
  always_comb begin
    if (stop) begin
      run_next = 1'b0;
      compare_next = head_next;
    end else if (run_q) begin
      if (fail || hold_back) begin
        run_next = 1'b0;
        compare_next = head_next;
      end else begin
        run_next = 1'b1;
        if (from_c3) begin
          compare_next = tail_next;
        end else begin
          compare_next = compare_q + 2'(compare_valid);
        end
      end
    end else begin
      if (go) begin
        run_next = 1'b1;
        compare_next = empty ? head_q : head_q + 1'b1;
      end else begin
        run_next = 1'b0;
        compare_next = head_q;
      end
    end
    front_next = run_next & (compare_next == tail_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      run_q <= 1'b1;
      back_en <= 1'b1;
      front_q <= 1'b1;
      front_en <= 1'b1;
      head_q <= '0;
      tail_q <= '0;
      compare_q <= '0;
    end else begin
      run_q <= run_next;
      back_en <= run_next;
      front_q <= front_next;
      front_en <= front_next;
      head_q <= head_next;
      tail_q <= tail_next;
      compare_q <= compare_next;
    end
  end

  // Queue storage, valid bits on the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      element_valid_q <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (write_c3 && tail_q[0] == i[0]) begin
          element_valid_q[i] <= ~kill(c3_key.meta.band);
        end else if (kill(element_q[i].meta.band)) begin
          element_valid_q[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_element
    wrp_clock_gate u_element_gate (
      .clk     (clk),
      .en      (write_c3 & (tail_q[0] == i[0])),
      .test_en (scan_en),
      .gclk    (element_clk[i])
    );

    element_t element;

    always_ff @(posedge element_clk[i]) begin
      element <= c3_element;
    end

    assign element_q[i] = element;
  end

  // Check that the queue never holds more than one stall's pixels
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !clear) begin
      assert (2'(tail_q - head_q) <= 2'(SLOTS));
      assert (!(write_c3 && 2'(tail_q - head_q) == 2'(SLOTS) && !pass));
    end
  end

  // C5 registers
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      c5_valid_q <= 1'b0;
      c5_index_q <= '0;
      c5_cover_q <= 1'b0;
    end else begin
      c5_valid_q <= compare_valid;
      c5_index_q <= from_c3 ? tail_q : compare_q;
      c5_cover_q <= compare_cover;
    end
  end

  // Bank reads to wrp_xbar
  assign c5_valid = pass & c5_element_valid;

  always_comb begin
    c5_read.meta = c5_element.meta;
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 4; k++) begin
        c5_read.color[c].bank[k].addr = {port_slot[c * 4 + k], c5_element.color[c].half[k / 2]};
        c5_read.color[c].bank[k].lane = c5_element.color[c].lane[k];
      end
      c5_read.color[c].frac_u = c5_element.color[c].frac_u;
      c5_read.color[c].frac_v = c5_element.color[c].frac_v;
      c5_read.color[c].odd_u = c5_element.color[c].odd_u;
      c5_read.color[c].odd_v = c5_element.color[c].odd_v;
    end
  end

  // Miss check in the tag table
  assign check_valid = c5_at_head & c5_element_valid & c5_cover_q & ~(&port_hit);
  assign check_band = c5_element.meta.band;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      check_tile_x[c] = c5_element.color[c].tile_x;
      check_tile_y[c] = c5_element.color[c].tile_y;
      check_half[c] = c5_element.color[c].half;
    end
  end

endmodule
