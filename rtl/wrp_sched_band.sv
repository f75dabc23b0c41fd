// Band start, deadline and mesh control

module wrp_sched_band
  import wrp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      enable,
  input  logic                      bp_off,

  // run state
  output logic                      run,
  output logic                      stop,
  output logic                      clear,
  output logic                      config_open,
  input  logic                      drained,

  // warp starts from the panel timing
  input  logic                      warp_start,
  input  logic                      warp_passed,
  input  logic [7:0]                warp_row,
  input  logic                      warp_last,
  input  logic [19:0]               warp_emit,
  input  logic [19:0]               first_emit,

  // wrp_coord streams
  output logic                      walk_start,
  output logic                      walk_half,
  output logic [BAND_TAG_W-1:0]     walk_band,
  output logic                      walk_abort,
  input  logic                      walk_done,
  output logic                      pix_start,
  output logic                      pix_half,
  output logic [BAND_TAG_W-1:0]     pix_band,
  output logic                      pix_abort,
  input  logic                      pix_busy,
  input  logic                      first_ready,
  input  logic [BAND_TAG_W-1:0]     first_band,
  input  logic                      almost_full,
  input  logic                      wrote_last,
  input  logic [BAND_TAG_W-1:0]     wrote_band,
  input  logic                      lost_valid,
  input  logic [3:0]                lost_bands,

  // deadline
  input  logic                      late,
  input  logic [BAND_TAG_W-1:0]     late_band,
  output logic                      abandon_valid,
  output logic [BAND_TAG_W-1:0]     abandon_band,

  // mesh blend
  output logic                      blend_start,
  output logic [7:0]                blend_row,
  output logic                      blend_half,
  output logic [19:0]               blend_dt,
  input  logic [1:0]                mesh_ready,
  output logic                      mesh_release,
  output logic                      mesh_release_half
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    RUN,
    KILL,
    DRAIN,
    CLEAR
  } state_t;

  state_t                  state_q;
  logic [1:0]              wait_q;
  logic [5:0]              start_q;
  logic                    running;

  logic [BAND_TAG_W-1:0]   warp_tag_q;
  logic                    band_accept;

  // walker and pixel stream, each with one waiting band
  logic                    walk_wait_q;
  logic [BAND_TAG_W-1:0]   walk_wait_tag_q;
  logic                    walk_busy_q;
  logic                    pix_wait_q;
  logic [BAND_TAG_W-1:0]   pix_wait_tag_q;
  logic                    pix_run_q;
  logic                    walk_active;
  logic                    pix_active;
  logic                    walk_launch;
  logic                    pix_launch;
  logic                    walk_finish;
  logic                    pix_finish;
  logic                    late_kill;
  logic                    kill_valid;
  logic [BAND_TAG_W-1:0]   kill_band;
  logic [3:0]              doomed_q;
  logic                    doom_kill;
  logic [BAND_TAG_W-1:0]   doom_band;
  logic                    flight_q;
  logic [BAND_TAG_W-1:0]   flight_band_q;

  // per half: held by the walker or the pixel stream
  logic [1:0]              walk_hold_q;
  logic [1:0]              pix_hold_q;
  logic [1:0]              hold;
  logic [1:0]              hold_q;
  logic [1:0]              release_wait_q;
  logic [1:0]              release_set;

  logic                    blend_wait_q;
  logic [7:0]              blend_wait_row_q;
  logic                    blend_wait_half_q;
  logic [9:0]              emit_low_q;
  logic [9:0]              emit_high_q;
  logic                    emit_low_zero_q;
  logic                    emit_high_zero_q;
  logic [19:0]             emit_load;
  logic [19:0]             emit_down;
  logic                    emit_low_zero_down;
  logic                    emit_high_zero_down;
  logic                    blend_issue;

  // Run state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      wait_q <= '0;
      start_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          wait_q <= '0;
          start_q <= '0;
          if (enable) begin
            state_q <= START;
          end
        end
        // Wait for the serial multiply of the timing constants
        START: begin
          start_q <= start_q + 1'b1;
          if (!enable) begin
            state_q <= IDLE;
          end else if (start_q == 6'd47) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          wait_q <= '0;
          if (!enable) begin
            state_q <= KILL;
          end
        end
        KILL: begin
          wait_q <= wait_q + 1'b1;
          if (wait_q == 2'd3) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (wait_q != 2'd3) begin
            wait_q <= wait_q + 1'b1;
          end else if (drained) begin
            state_q <= CLEAR;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign running = state_q == RUN;
  assign run = running;
  assign stop = (state_q == KILL) | (state_q == DRAIN) | (state_q == CLEAR);
  assign clear = state_q == CLEAR;
  assign config_open = (state_q == IDLE) | (state_q == START);

  // Abandon a late band, a band whose reads a fab reset lost, or every band when the engine stops
  assign late_kill = running & late & ~bp_off;

  always_comb begin
    doom_band = '0;
    for (int t = 3; t >= 0; t--) begin
      if (doomed_q[t]) begin
        doom_band = 2'(t);
      end
    end
  end

  assign doom_kill = running & ~late_kill & (doomed_q != '0);
  assign kill_valid = late_kill | doom_kill;
  assign kill_band = late_kill ? late_band : doom_band;

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      doomed_q <= '0;
    end else begin
      if (doom_kill) begin
        doomed_q[doom_band] <= 1'b0;
      end
      if (lost_valid) begin
        doomed_q <= lost_bands;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abandon_valid <= 1'b0;
      abandon_band <= '0;
    end else if (state_q == KILL) begin
      abandon_valid <= 1'b1;
      abandon_band <= wait_q;
    end else begin
      abandon_valid <= kill_valid;
      abandon_band <= kill_band;
    end
  end

  // Count bands at their warp start
  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      warp_tag_q <= '0;
    end else if (warp_start) begin
      warp_tag_q <= warp_tag_q + 1'b1;
    end
  end

  assign band_accept = running & warp_start & ~warp_passed & mesh_ready[warp_tag_q[0]] & ~hold[warp_tag_q[0]];

  // Start the walker and the pixel stream in band order
  assign walk_active = walk_busy_q | walk_start;
  assign pix_active = pix_run_q | pix_start;
  // Launch nothing in the cycle that enable falls, since the stop's aborts only reach streams already active
  assign walk_launch = running & enable & walk_wait_q & ~walk_active & ~(kill_valid & (kill_band == walk_wait_tag_q));
  // A band's first coordinate waits for its first two spans' reads and for the previous band's last word, so the
  // pipeline is empty and the first word is written 15 cycles after the first coordinate
  assign pix_launch = running & enable & pix_wait_q & ~pix_active & ~flight_q & ~(kill_valid & (kill_band == pix_wait_tag_q))
                    & first_ready & (first_band == pix_wait_tag_q) & ~almost_full;
  assign walk_finish = walk_active & (walk_done | (abandon_valid & (abandon_band == walk_band)));
  assign pix_finish = pix_run_q & (~pix_busy | (abandon_valid & (abandon_band == pix_band)));

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      walk_wait_q <= 1'b0;
      walk_wait_tag_q <= '0;
      pix_wait_q <= 1'b0;
      pix_wait_tag_q <= '0;
    end else begin
      if (band_accept) begin
        walk_wait_q <= 1'b1;
        walk_wait_tag_q <= warp_tag_q;
        pix_wait_q <= 1'b1;
        pix_wait_tag_q <= warp_tag_q;
      end else begin
        if (walk_launch || (kill_valid && kill_band == walk_wait_tag_q)) begin
          walk_wait_q <= 1'b0;
        end
        if (pix_launch || (kill_valid && kill_band == pix_wait_tag_q)) begin
          pix_wait_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_start <= 1'b0;
      walk_half <= 1'b0;
      walk_band <= '0;
      walk_busy_q <= 1'b0;
      walk_abort <= 1'b0;
      pix_start <= 1'b0;
      pix_half <= 1'b0;
      pix_band <= '0;
      pix_run_q <= 1'b0;
      pix_abort <= 1'b0;
    end else begin
      walk_start <= walk_launch;
      pix_start <= pix_launch;
      walk_abort <= (state_q == RUN && !enable && walk_active) || (kill_valid && walk_active && kill_band == walk_band);
      pix_abort <= (state_q == RUN && !enable && pix_active) || (kill_valid && pix_active && kill_band == pix_band);
      if (walk_launch) begin
        walk_half <= walk_wait_tag_q[0];
        walk_band <= walk_wait_tag_q;
      end
      if (pix_launch) begin
        pix_half <= pix_wait_tag_q[0];
        pix_band <= pix_wait_tag_q;
      end
      if (!running) begin
        walk_busy_q <= 1'b0;
      end else if (walk_finish) begin
        walk_busy_q <= 1'b0;
      end else if (walk_start) begin
        walk_busy_q <= 1'b1;
      end
      if (!running) begin
        pix_run_q <= 1'b0;
      end else if (pix_start) begin
        pix_run_q <= 1'b1;
      end else if (pix_finish) begin
        pix_run_q <= 1'b0;
      end
    end
  end

  // Band in flight from its pixel stream start to its last FIFO word
  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      flight_q <= 1'b0;
      flight_band_q <= '0;
    end else if (pix_start) begin
      flight_q <= 1'b1;
      flight_band_q <= pix_band;
    end else if ((wrote_last && wrote_band == flight_band_q) || (abandon_valid && abandon_band == flight_band_q)) begin
      flight_q <= 1'b0;
    end
  end

  // Hold each mesh half from band accept until both streams have left it
  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      walk_hold_q <= '0;
      pix_hold_q <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (band_accept && warp_tag_q[0] == h[0]) begin
          walk_hold_q[h] <= 1'b1;
          pix_hold_q[h] <= 1'b1;
        end else begin
          if ((walk_finish && walk_band[0] == h[0]) || (kill_valid && walk_wait_q && walk_wait_tag_q == kill_band && walk_wait_tag_q[0] == h[0])) begin
            walk_hold_q[h] <= 1'b0;
          end
          if ((pix_finish && pix_band[0] == h[0]) || (kill_valid && pix_wait_q && pix_wait_tag_q == kill_band && pix_wait_tag_q[0] == h[0])) begin
            pix_hold_q[h] <= 1'b0;
          end
        end
      end
    end
  end

  assign hold = walk_hold_q | pix_hold_q;

  // Release a half once it is no longer held
  assign release_set = hold_q & ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      hold_q <= '0;
      release_wait_q <= '0;
      mesh_release <= 1'b0;
      mesh_release_half <= 1'b0;
    end else begin
      hold_q <= hold;
      mesh_release <= 1'b0;
      if (release_wait_q[0] || release_set[0]) begin
        mesh_release <= 1'b1;
        mesh_release_half <= 1'b0;
        release_wait_q[0] <= 1'b0;
        release_wait_q[1] <= release_wait_q[1] | release_set[1];
      end else if (release_wait_q[1] || release_set[1]) begin
        mesh_release <= 1'b1;
        mesh_release_half <= 1'b1;
        release_wait_q[1] <= 1'b0;
      end
    end
  end

  // Blend the next band once its half is free, with the cycles left to its emission
  assign blend_issue = running & blend_wait_q & ~hold[blend_wait_half_q] & ~hold_q[blend_wait_half_q]
                     & ~release_wait_q[blend_wait_half_q] & ~warp_start;

  // Count the emission distance down in two halves, with the zero test of each half registered, so
  // no borrow runs across all 20 bits
  assign emit_load = (state_q == START) ? first_emit : warp_emit;

  always_comb begin
    if (emit_low_zero_q && emit_high_zero_q) begin
      emit_down = '0;
      emit_low_zero_down = 1'b1;
      emit_high_zero_down = 1'b1;
    end else if (!emit_low_zero_q) begin
      emit_down = {emit_high_q, emit_low_q - 1'b1};
      emit_low_zero_down = emit_low_q == 10'd1;
      emit_high_zero_down = emit_high_zero_q;
    end else begin
      emit_down = {emit_high_q - 1'b1, 10'h3ff};
      emit_low_zero_down = 1'b0;
      emit_high_zero_down = emit_high_q == 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blend_wait_q <= 1'b0;
      blend_wait_row_q <= '0;
      blend_wait_half_q <= 1'b0;
      emit_low_q <= '0;
      emit_high_q <= '0;
      emit_low_zero_q <= 1'b1;
      emit_high_zero_q <= 1'b1;
    end else if (state_q == START || (running && warp_start)) begin
      blend_wait_q <= 1'b1;
      if (state_q == START) begin
        blend_wait_row_q <= '0;
        blend_wait_half_q <= 1'b0;
      end else begin
        blend_wait_row_q <= warp_last ? 8'd0 : warp_row + 1'b1;
        blend_wait_half_q <= ~warp_tag_q[0];
      end
      emit_low_q <= emit_load[9:0];
      emit_high_q <= emit_load[19:10];
      emit_low_zero_q <= emit_load[9:0] == '0;
      emit_high_zero_q <= emit_load[19:10] == '0;
    end else if (!running) begin
      blend_wait_q <= 1'b0;
    end else begin
      if (blend_issue) begin
        blend_wait_q <= 1'b0;
      end
      emit_low_q <= emit_down[9:0];
      emit_high_q <= emit_down[19:10];
      emit_low_zero_q <= emit_low_zero_down;
      emit_high_zero_q <= emit_high_zero_down;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blend_start <= 1'b0;
      blend_row <= '0;
      blend_half <= 1'b0;
      blend_dt <= '0;
    end else begin
      blend_start <= blend_issue;
      if (blend_issue) begin
        blend_row <= blend_wait_row_q;
        blend_half <= blend_wait_half_q;
        blend_dt <= emit_down;
      end
    end
  end

endmodule
