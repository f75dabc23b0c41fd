// Band status counters

module wrp_sched_status
  import wrp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     late,
  input  logic                     pix_start,
  input  logic [BAND_TAG_W-1:0]    pix_band,
  input  logic                     pix_issue,
  input  logic                     wrote_first,
  input  logic                     wrote_last,
  input  logic [BAND_TAG_W-1:0]    wrote_band,

  input  logic                     request_push,
  input  logic [5:0]               request_mask,
  input  logic                     band_walked,
  input  logic [BAND_TAG_W-1:0]    walked_band,
  input  logic                     abandon_valid,
  input  logic [BAND_TAG_W-1:0]    abandon_band,

  output logic [15:0]              late_count,
  output logic [17:0]              band_cycles,
  output logic [7:0]               latency,
  output logic [23:0]              fetch_beats
);

  logic [17:0]                     time_q;
  logic [17:0]                     time_next;
  logic [3:0][17:0]                stamp_q;
  logic                            stamp_wait_q;
  logic [BAND_TAG_W-1:0]           stamp_band_q;
  logic [17:0]                     stamp_pick_q;
  logic [9:0]                      elapsed_low;
  logic [8:0]                      elapsed_high;
  logic [8:0]                      elapsed_high_borrow;
  logic [17:0]                     elapsed_q;
  logic                            first_q;
  logic                            last_q;
  logic                            first_count_q;
  logic                            last_count_q;
  logic [2:0]                      beats_q;
  logic [BAND_TAG_W-1:0]           beats_band_q;
  logic                            walked_q;
  logic [BAND_TAG_W-1:0]           walked_tag_q;
  logic                            abandon_q;
  logic [BAND_TAG_W-1:0]           abandon_band_q;
  logic                            count_restart;
  logic [23:0]                     beat_base;
  logic [23:0]                     beat_sum;
  logic [23:0]                     beat_count_q;
  logic [BAND_TAG_W-1:0]           count_band_q;
  logic [1:0][23:0]                walked_beats_q;
  logic [1:0][BAND_TAG_W-1:0]      walked_band_q;
  logic [BAND_TAG_W-1:0]           last_band_q;

  // Count late bands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_count <= '0;
    end else if (late && late_count != '1) begin
      late_count <= late_count + 1'b1;
    end
  end

  // Stamp each band's first coordinate
  assign time_next = time_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_q <= '0;
      stamp_q <= '0;
      stamp_wait_q <= 1'b0;
      stamp_band_q <= '0;
    end else begin
      time_q <= time_next;
      if (pix_start) begin
        stamp_wait_q <= 1'b1;
        stamp_band_q <= pix_band;
      end else if (stamp_wait_q && pix_issue) begin
        stamp_wait_q <= 1'b0;
        stamp_q[stamp_band_q] <= time_q;
      end
    end
  end

  // Measure to the band's first and last FIFO words, counting both end cycles. The band's stamp is
  // picked in the cycle of the word and subtracted in the next, when time_q already counts the end cycle,
  // and the high half is formed for both borrows so that no borrow runs across all 18 bits.
  assign elapsed_low = {1'b0, time_q[8:0]} - {1'b0, stamp_pick_q[8:0]};
  assign elapsed_high = time_q[17:9] - stamp_pick_q[17:9];
  assign elapsed_high_borrow = time_q[17:9] + ~stamp_pick_q[17:9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_pick_q <= '0;
      elapsed_q <= '0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      first_count_q <= 1'b0;
      last_count_q <= 1'b0;
      last_band_q <= '0;
      band_cycles <= '0;
      latency <= '0;
    end else begin
      stamp_pick_q <= stamp_q[wrote_band];
      first_q <= wrote_first;
      last_q <= wrote_last;
      last_band_q <= wrote_band;
      elapsed_q <= {elapsed_low[9] ? elapsed_high_borrow : elapsed_high, elapsed_low[8:0]};
      first_count_q <= first_q;
      last_count_q <= last_q;
      if (first_count_q) begin
        latency <= (elapsed_q[17:8] != '0) ? 8'hff : elapsed_q[7:0];
      end
      if (last_count_q) begin
        band_cycles <= elapsed_q;
      end
    end
  end

  // Count the beats requested for each walked band, one cycle after the tag table's decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_q <= '0;
      beats_band_q <= '0;
      walked_q <= 1'b0;
      walked_tag_q <= '0;
      abandon_q <= 1'b0;
      abandon_band_q <= '0;
    end else begin
      beats_q <= request_push ? 3'(request_mask[0]) + 3'(request_mask[1]) + 3'(request_mask[2]) + 3'(request_mask[3]) + 3'(request_mask[4]) + 3'(request_mask[5]) : 3'd0;
      beats_band_q <= walked_band;
      walked_q <= band_walked;
      walked_tag_q <= walked_band;
      abandon_q <= abandon_valid;
      abandon_band_q <= abandon_band;
    end
  end

  // A stop or an abandon can drop a band's last lookups after the walker has left the band, and then band_walked
  // never comes. The count therefore starts again when its band is abandoned or when another band's beats arrive.
  assign count_restart = (abandon_q & (abandon_band_q == count_band_q)) | ((beats_q != '0) & (beats_band_q != count_band_q));
  assign beat_base = count_restart ? '0 : beat_count_q;
  assign beat_sum = beat_base + 24'(beats_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count_q <= '0;
      count_band_q <= '0;
      walked_beats_q <= '0;
      walked_band_q <= '0;
    end else begin
      if (beats_q != '0) begin
        count_band_q <= beats_band_q;
      end
      if (walked_q) begin
        beat_count_q <= '0;
        walked_beats_q[walked_tag_q[0]] <= beat_sum;
        walked_band_q[walked_tag_q[0]] <= walked_tag_q;
      end else begin
        beat_count_q <= beat_sum;
      end
    end
  end

  // Publish the count when the band's last word is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_beats <= '0;
    end else if (last_q && walked_band_q[last_band_q[0]] == last_band_q) begin
      fetch_beats <= walked_beats_q[last_band_q[0]];
    end
  end

endmodule
