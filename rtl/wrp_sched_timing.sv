// Panel timing and warp start

module wrp_sched_timing
  import wrp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     run,
  input  logic [11:0]              h_active,
  input  logic [11:0]              h_total,
  input  logic [11:0]              v_active,
  input  logic [11:0]              v_total,
  input  logic [11:0]              hs_start,
  input  logic [11:0]              hs_end,
  input  logic [11:0]              vs_start,
  input  logic [11:0]              vs_end,
  input  logic [19:0]              lead,

  // link timing
  output logic                     tm_tick,
  output logic                     tm_active,
  output logic                     tm_hsync,
  output logic                     tm_vsync,
  output logic                     tm_band_first,
  output logic [BAND_TAG_W-1:0]    tm_band,
  output logic                     tm_enable,

  // warp start of a band, emission cycles counted from the cycle after warp_start
  output logic                     warp_start,
  output logic                     warp_passed,
  output logic [7:0]               warp_row,
  output logic                     warp_last,
  output logic [19:0]              warp_emit,
  output logic [19:0]              first_emit
);

  // Derived constants, static while the engine runs
  logic [11:0]             h_last_q;
  logic [11:0]             v_last_q;
  logic [7:0]              last_row_q;
  logic [11:0]             blank_lines_q;
  logic [11:0]             first_lines_q;
  logic [23:0]             first_product_q;
  logic [3:0]              step_q;
  logic [11:0]             multiplicand_q;
  logic [23:0]             accumulator_q;
  logic [12:0]             partial_sum;
  logic [17:0]             normal_cycles_q;
  logic [11:0]             last_low_q;
  logic [20:0]             last_cycles_q;
  logic [20:0]             last_double;
  logic [20:0]             last_line;
  logic [19:0]             normal_emit_q;
  logic [19:0]             last_emit_q;
  logic [1:0]              blank_high_above_q;
  logic [1:0]              blank_high_equal_q;
  logic [1:0]              blank_low_at_least_q;
  logic                    blank_sync_on_q;
  logic                    blank_sync_off_q;

  // Link position, with the next count and the compare flags of the current one
  logic [11:0]             link_h_q;
  logic [11:0]             link_h_next_q;
  logic [11:0]             link_line_q;
  logic [11:0]             link_line_next_q;
  logic                    link_phase_q;
  logic [BAND_TAG_W-1:0]   link_tag_q;
  logic                    link_line_end;
  logic                    link_h_active_q;
  logic                    link_h_sync_on_q;
  logic                    link_h_sync_off_q;
  logic                    link_v_active_q;
  logic                    link_v_sync_on_q;
  logic                    link_v_sync_off_q;

  // Warp position, ahead of the link by lead cycles once caught up
  logic [11:0]             warp_h_q;
  logic [11:0]             warp_line_q;
  logic [11:0]             warp_line_next_q;
  logic                    warp_v_active_q;
  logic                    warp_phase_q;
  logic [19:0]             offset_q;
  logic [19:0]             offset_next_q;
  logic                    catching_q;
  logic                    early_q;
  logic                    early_end;
  logic                    warp_step;
  logic                    warp_line_end;
  logic                    warp_band_start;
  logic [20:0]             emit_sum;
  logic                    event_q;
  logic                    event_passed_q;
  logic [7:0]              event_row_q;
  logic                    event_last_q;
  logic [19:0]             event_offset_q;
  logic [19:0]             event_distance_q;

  // Derive line counts and emission distances. The first lines and the last band's distance take two
  // cycles each to keep their carry chains short, and still settle well inside the start wait of 48 cycles.
  assign last_double = {first_product_q[19:0], 1'b0};
  assign last_line = {4'd0, h_total, 5'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_last_q <= '0;
      v_last_q <= '0;
      last_row_q <= '0;
      blank_lines_q <= '0;
      first_lines_q <= '0;
      normal_cycles_q <= '0;
      last_low_q <= '0;
      last_cycles_q <= '0;
      normal_emit_q <= '0;
      last_emit_q <= '0;
      first_emit <= '0;
    end else begin
      h_last_q <= h_total - 1'b1;
      v_last_q <= v_total - 1'b1;
      last_row_q <= v_active[11:4] - 1'b1;
      blank_lines_q <= v_total - v_active;
      first_lines_q <= blank_lines_q + 12'd8;
      normal_cycles_q <= {1'b0, h_total, 5'd0} + {2'b0, h_total, 4'd0};
      last_low_q <= {1'b0, last_double[10:0]} + {1'b0, last_line[10:0]};
      last_cycles_q <= {last_double[20:11] + last_line[20:11] + 10'(last_low_q[11]), last_low_q[10:0]};
      normal_emit_q <= 20'(normal_cycles_q) - 20'd3;
      if (first_product_q[23:19] != '0) begin
        first_emit <= '1;
      end else begin
        first_emit <= {first_product_q[18:0], 1'b0};
      end
      if (first_product_q[23:19] != '0 || last_cycles_q[20]) begin
        last_emit_q <= '1;
      end else begin
        last_emit_q <= last_cycles_q[19:0] - 20'd3;
      end
    end
  end

  // Compare the first line of vertical blank with the vertical sync limits, in two halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blank_high_above_q <= '0;
      blank_high_equal_q <= '0;
      blank_low_at_least_q <= '0;
      blank_sync_on_q <= 1'b0;
      blank_sync_off_q <= 1'b0;
    end else begin
      blank_high_above_q[0] <= v_active[11:6] > vs_start[11:6];
      blank_high_equal_q[0] <= v_active[11:6] == vs_start[11:6];
      blank_low_at_least_q[0] <= v_active[5:0] >= vs_start[5:0];
      blank_high_above_q[1] <= v_active[11:6] > vs_end[11:6];
      blank_high_equal_q[1] <= v_active[11:6] == vs_end[11:6];
      blank_low_at_least_q[1] <= v_active[5:0] >= vs_end[5:0];
      blank_sync_on_q <= blank_high_above_q[0] | (blank_high_equal_q[0] & blank_low_at_least_q[0]);
      blank_sync_off_q <= ~(blank_high_above_q[1] | (blank_high_equal_q[1] & blank_low_at_least_q[1]));
    end
  end

  // Multiply the lines to band 0's emission by the line length, shifting and adding one bit a cycle,
  // again every 16 cycles
  assign partial_sum = {1'b0, accumulator_q[23:12]} + (accumulator_q[0] ? {1'b0, multiplicand_q} : 13'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= '0;
      multiplicand_q <= '0;
      accumulator_q <= '0;
      first_product_q <= '0;
    end else begin
      step_q <= step_q + 1'b1;
      if (step_q == 4'd15) begin
        multiplicand_q <= h_total;
        accumulator_q <= {12'd0, first_lines_q};
      end else if (step_q < 4'd12) begin
        accumulator_q <= {partial_sum, accumulator_q[11:1]};
      end
      if (step_q == 4'd14) begin
        first_product_q <= accumulator_q;
      end
    end
  end

  // Advance the link position one core cycle. Each flag holds a compare of the current count and is
  // stepped with the next count, so no magnitude compare sits between the counters and the link flops.
  assign link_line_end = link_phase_q & (link_h_q == h_last_q);

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      link_h_q <= '0;
      link_h_next_q <= 12'd1;
      link_line_q <= v_active;
      link_line_next_q <= v_active + 1'b1;
      link_phase_q <= 1'b0;
      link_tag_q <= '0;
      link_h_active_q <= h_active != '0;
      link_h_sync_on_q <= hs_start == '0;
      link_h_sync_off_q <= hs_end != '0;
      link_v_active_q <= 1'b0;
      link_v_sync_on_q <= blank_sync_on_q;
      link_v_sync_off_q <= blank_sync_off_q;
    end else begin
      link_phase_q <= ~link_phase_q;
      if (link_line_end) begin
        link_h_q <= '0;
        link_h_next_q <= 12'd1;
        link_h_active_q <= h_active != '0;
        link_h_sync_on_q <= hs_start == '0;
        link_h_sync_off_q <= hs_end != '0;
      end else if (link_phase_q) begin
        link_h_q <= link_h_next_q;
        link_h_next_q <= link_h_next_q + 1'b1;
        link_h_active_q <= link_h_active_q & (link_h_next_q != h_active);
        link_h_sync_on_q <= link_h_sync_on_q | (link_h_next_q == hs_start);
        link_h_sync_off_q <= link_h_sync_off_q & (link_h_next_q != hs_end);
      end
      if (link_line_end) begin
        if (link_line_q == v_last_q) begin
          link_line_q <= '0;
          link_line_next_q <= 12'd1;
          link_v_active_q <= v_active != '0;
          link_v_sync_on_q <= vs_start == '0;
          link_v_sync_off_q <= vs_end != '0;
        end else begin
          link_line_q <= link_line_next_q;
          link_line_next_q <= link_line_next_q + 1'b1;
          link_v_active_q <= link_v_active_q & (link_line_next_q != v_active);
          link_v_sync_on_q <= link_v_sync_on_q | (link_line_next_q == vs_start);
          link_v_sync_off_q <= link_v_sync_off_q & (link_line_next_q != vs_end);
        end
        if (link_v_active_q && link_line_q[3:0] == 4'd15) begin
          link_tag_q <= link_tag_q + 1'b1;
        end
      end
    end
  end

  // Step the warp position one pixel a cycle until it leads by lead cycles. The catching flag holds
  // offset != lead, and the early flag 2 * offset < lead, both stepped with the offset.
  assign early_end = lead[0] ? (offset_q == {1'b0, lead[19:1]}) : (offset_next_q == {1'b0, lead[19:1]});
  assign warp_step = catching_q | warp_phase_q;
  assign warp_line_end = warp_step & (warp_h_q == h_last_q);

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      warp_h_q <= '0;
      warp_line_q <= v_active;
      warp_line_next_q <= v_active + 1'b1;
      warp_v_active_q <= 1'b0;
      warp_phase_q <= 1'b0;
      offset_q <= '0;
      offset_next_q <= 20'd1;
      catching_q <= lead != '0;
      early_q <= lead != '0;
    end else begin
      if (catching_q) begin
        offset_q <= offset_next_q;
        offset_next_q <= offset_next_q + 1'b1;
        catching_q <= offset_next_q != lead;
        early_q <= early_q & ~early_end;
      end else begin
        warp_phase_q <= ~warp_phase_q;
      end
      if (warp_step) begin
        warp_h_q <= (warp_h_q == h_last_q) ? '0 : warp_h_q + 1'b1;
      end
      if (warp_line_end) begin
        if (warp_line_q == v_last_q) begin
          warp_line_q <= '0;
          warp_line_next_q <= 12'd1;
          warp_v_active_q <= v_active != '0;
        end else begin
          warp_line_q <= warp_line_next_q;
          warp_line_next_q <= warp_line_next_q + 1'b1;
          warp_v_active_q <= warp_v_active_q & (warp_line_next_q != v_active);
        end
      end
    end
  end

  // Warp start at the link start of each band, less the lead; while catching up, a band less than the lead
  // after the enable has had its warp start already and goes out black
  assign warp_band_start = run & warp_v_active_q & (warp_line_q[3:0] == 4'd0) & (warp_h_q == '0) & ~warp_phase_q;
  // Register the event, then add the lead offset to the distance to the next band's emission
  assign emit_sum = {1'b0, event_offset_q} + {1'b0, event_distance_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= 1'b0;
      event_passed_q <= 1'b0;
      event_row_q <= '0;
      event_last_q <= 1'b0;
      event_offset_q <= '0;
      event_distance_q <= '0;
      warp_start <= 1'b0;
      warp_passed <= 1'b0;
      warp_row <= '0;
      warp_last <= 1'b0;
      warp_emit <= '0;
    end else begin
      event_q <= warp_band_start;
      event_passed_q <= catching_q & early_q;
      event_row_q <= warp_line_q[11:4];
      event_last_q <= warp_line_q[11:4] == last_row_q;
      event_offset_q <= offset_q;
      event_distance_q <= (warp_line_q[11:4] == last_row_q) ? last_emit_q : normal_emit_q;
      warp_start <= event_q & run;
      warp_passed <= event_passed_q;
      warp_row <= event_row_q;
      warp_last <= event_last_q;
      warp_emit <= emit_sum[20] ? '1 : emit_sum[19:0];
    end
  end

  // Link timing registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tm_tick <= 1'b0;
      tm_active <= 1'b0;
      tm_hsync <= 1'b0;
      tm_vsync <= 1'b0;
      tm_band_first <= 1'b0;
      tm_band <= '0;
      tm_enable <= 1'b0;
    end else begin
      tm_tick <= run & ~link_phase_q;
      tm_active <= run & link_h_active_q & link_v_active_q;
      tm_hsync <= run & link_h_sync_on_q & link_h_sync_off_q;
      tm_vsync <= run & link_v_sync_on_q & link_v_sync_off_q;
      tm_band_first <= run & (link_h_q == '0) & link_v_active_q & (link_line_q[3:0] == 4'd0);
      tm_band <= link_tag_q;
      tm_enable <= run;
    end
  end

endmodule
