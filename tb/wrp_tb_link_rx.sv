// Link receiver and pixel scoreboard

`timescale 1ns/1ps

module wrp_tb_link_rx (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       lnk_clk0,
  input logic       lnk_clk1,
  input logic       lnk_clk2,
  input logic [5:0] lnk_d0,
  input logic [5:0] lnk_d1,
  input logic [5:0] lnk_d2
);
  import wrp_tb_pkg::*;

  longint reset_cycle = -100;
  int reset_edges = 0;
  bit seen_vsync = 0;
  bit band_open = 0;
  int band_frame_index = 0;
  int black_from = -1;
  int band_errors = 0;
  int band_pixels = 0;
  int first_history = 0;
  int history_index [CANDIDATES];
  bit live [CANDIDATES];
  int live_count = 0;
  longint band_cycle = 0;

  // Watch the link while the core is in reset
  always @(posedge core_clk) begin
    reset_edges = core_rst_n ? 0 : reset_edges + 1;
    if (!core_rst_n) reset_cycle = cycle;
    if (reset_edges > 6 && (lnk_clk0 || lnk_clk1 || lnk_clk2 || lnk_d0 != 0 || lnk_d1 != 0 || lnk_d2 != 0))
      fail("link clocks or data not low while the core is in reset");
  end

  function automatic bit parity_odd(logic [11:0] word);
    return ^word == 1'b1;
  endfunction

  // Candidates of a band from the timed sample: dt from its arrival to the link start of line 8, and
  // one window either side for the crossing and the link's own delay
  function automatic void open_timed_band(int band);
    longint dt;
    dt = cycle + 16 * longint'(h_total) - rx_timed_arrival + longint'(rx_timed_word[15:0]) * pose_tick;
    if (dt + rx_timed_window >= (1 << 20)) fail($sformatf("timed pose: dt %0d too near the 2^20 limit", dt));
    $display("[%0t] link: band %0d expected at dt %0d +- %0d core cycles", $realtime, band, dt, rx_timed_window);
    for (int k = 0; k < CANDIDATES + loop_slack; k++) begin
      build_candidate(k, band, extrapolate(rx_timed_word, dt + (k - 1) * rx_timed_window));
      live[k] = 1;
      history_index[k] = pose_history.size() - 1;
    end
    live_count = CANDIDATES;
  endfunction

  // Open a band: blend and correct the mesh of every candidate pose
  function automatic void open_band(int band);
    pose_t pose;
    band_open = 1;
    band_frame_index = band;
    black_from = -1;
    band_errors = 0;
    band_pixels = 0;
    rx_band_matched = 0;
    band_cycle = cycle;
    rx_band_index = band;
    first_history = pose_history.size() - CANDIDATES;
    if (first_history < pose_floor) first_history = pose_floor;
    if (first_history < 0) first_history = 0;
    live_count = 0;
    if (rx_timed_pose) begin
      open_timed_band(band);
      return;
    end
    for (int k = 0; k < CANDIDATES + loop_slack; k++) begin
      live[k] = 0;
      history_index[k] = first_history + k;
      if (history_index[k] < pose_history.size()) begin
        build_candidate(k, band, pose_history[history_index[k]]);
        live[k] = 1;
        live_count++;
      end
    end
    if (live_count == 0) begin
      pose = still_pose(0, 0, 0, 0, 0);
      build_candidate(0, band, pose);
      live[0] = 1;
      live_count = 1;
      history_index[0] = -1;
    end
  endfunction

  // Close a band and log it
  function automatic void close_band();
    int used;
    used = -1;
    for (int k = CANDIDATES - 1; k >= loop_slack; k--) if (live[k]) used = history_index[k];
    if (used >= 0 && band_errors == 0 && black_from != 0 && rx_check_pixels) pose_floor = used;
    rx_log_band.push_back(band_frame_index);
    rx_log_black.push_back(black_from);
    rx_log_candidate.push_back(used);
    rx_log_errors.push_back(band_errors);
    rx_log_cycle.push_back(band_cycle);
    if (black_from >= 0) rx_black_bands++;
    if (!rx_check_pixels)
      $display("[%0t] link: band %0d (seq %0d) received, pixels not compared", $realtime, band_frame_index, rx_band_seq);
    else if (black_from < 0 && band_errors == 0)
      $display("[%0t] link: band %0d (seq %0d) exact, %0d pixels, pose %0d", $realtime, band_frame_index, rx_band_seq,
               band_pixels, used);
    else if (black_from >= 0)
      $display("[%0t] link: band %0d (seq %0d) black from pixel %0d of %0d, %0d wrong", $realtime, band_frame_index,
               rx_band_seq, black_from, 16 * h_active, band_errors);
    else
      $display("[%0t] link: band %0d (seq %0d) has %0d wrong pixels", $realtime, band_frame_index, rx_band_seq,
               band_errors);
    band_open = 0;
    rx_band_seq++;
  endfunction

  // Compare one active pixel
  function automatic void check_pixel(int x, int y, int value);
    int expected;
    int first_expected;
    bit any;
    band_pixels++;
    if (!rx_check_pixels) return;
    if (value == 0 && black_from < 0) begin
      for (int k = 0; k < CANDIDATES + loop_slack; k++) if (live[k] && expected_pixel(k, x, y) == 0) return;
    end
    if (value == 0) begin
      if (black_from < 0) begin
        black_from = y * h_active + x;
        rx_black_events++;
        if (!rx_late_allowed)
          fail($sformatf("band %0d goes black at x %0d line %0d with no late band expected", band_frame_index, x, y));
      end
      return;
    end
    if (black_from >= 0) begin
      band_errors++;
      fail($sformatf("band %0d pixel x %0d line %0d is %h after the band went black", band_frame_index, x, y, value));
      return;
    end
    any = 0;
    first_expected = -1;
    for (int k = 0; k < CANDIDATES + loop_slack; k++) begin
      if (live[k]) begin
        expected = expected_pixel(k, x, y);
        if (first_expected < 0) first_expected = expected;
        if (expected == value) any = 1;
        else if (live_count > 1) begin
          live[k] = 0;
          live_count--;
        end
      end
    end
    if (any && band_errors == 0) rx_band_matched++;
    if (!any) begin
      band_errors++;
      if (band_errors <= 3)
        fail($sformatf("band %0d pixel x %0d line %0d is %h, expected %h", band_frame_index, x, y, value, first_expected));
    end
  endfunction

  // Decode one link pixel of the three lanes
  function automatic void take_pixel(logic [11:0] red, logic [11:0] green, logic [11:0] blue);
    bit hsync;
    bit vsync;
    bit de;
    bit want_hsync;
    bit want_vsync;
    bit want_de;
    int value;
    rx_pixels++;
    if (!parity_odd(red) || !parity_odd(green) || !parity_odd(blue))
      fail($sformatf("link parity error, words %h %h %h", red, green, blue));
    hsync = red[10];
    vsync = green[10];
    de = blue[10];
    value = {blue[9:0], green[9:0], red[9:0]};
    if (!de && value != 0) fail($sformatf("link blanking pixel carries color %h", value));

    if (!rx_locked) begin
      if (band_open) band_open = 0;
      if (rx_expect_idle && (red != 12'h800 || green != 12'h800 || blue != 12'h800))
        fail($sformatf("link data %h %h %h while the block is disabled", red, green, blue));
      if (!rx_want_lock) begin
        seen_vsync = 0;
        return;
      end
      if (vsync) seen_vsync = 1;
      if (!(de && seen_vsync)) return;
      rx_locked = 1;
      rx_want_lock = 0;
      seen_vsync = 0;
      rx_h = 0;
      rx_v = 0;
      rx_frame_cycle = cycle;
      $display("[%0t] link: locked on frame start", $realtime);
    end else begin
      rx_h++;
      if (rx_h == h_total) begin
        rx_h = 0;
        rx_v++;
        if (rx_v == v_total) begin
          rx_v = 0;
          rx_frames++;
          rx_frame_cycle = cycle;
        end
      end
    end

    want_hsync = rx_h >= hs_start && rx_h < hs_end;
    want_vsync = rx_v >= vs_start && rx_v < vs_end;
    want_de = rx_h < h_active && rx_v < v_active;
    if (hsync != want_hsync || vsync != want_vsync || de != want_de) begin
      fail($sformatf("link sync at h %0d line %0d: hsync %0d vsync %0d de %0d, expected %0d %0d %0d", rx_h, rx_v,
                     hsync, vsync, de, want_hsync, want_vsync, want_de));
      rx_locked = 0;
      return;
    end
    if (!want_de) return;

    if (rx_h == 0 && rx_v % 16 == 0) open_band(rx_v / 16);
    if (!band_open) return;
    check_pixel(rx_h, rx_v % 16, value);
    if (rx_h == h_active - 1 && rx_v % 16 == 15) close_band();
  endfunction

  // Sample each unit interval in its middle, on the forwarded clock. A word is judged only if the core reset
  // was high at every core_clk edge from its rise to its sample, so the first word after a reset is checked
  // and a word that a reset cuts short is not. The margin of one covers reset_cycle being taken before or
  // after the top counts the same edge.
  initial begin
    logic [5:0] high0;
    logic [5:0] high1;
    logic [5:0] high2;
    realtime rise;
    realtime fall;
    longint rise_cycle;
    bit clocks_ok;
    forever begin
      @(posedge lnk_clk0);
      rise = $realtime;
      #(core_half_ns);
      rise_cycle = cycle;
      high0 = lnk_d0;
      high1 = lnk_d1;
      high2 = lnk_d2;
      clocks_ok = lnk_clk1 && lnk_clk2;
      @(negedge lnk_clk0);
      fall = $realtime;
      #(core_half_ns);
      clocks_ok = clocks_ok && !lnk_clk1 && !lnk_clk2;
      if (reset_cycle < rise_cycle - 1 && fall - rise < 3.0 * core_half_ns && (cycle >= rx_quiet_until || rx_locked)) begin
        if (!clocks_ok) fail("lane clocks differ");
        take_pixel({high0, lnk_d0}, {high1, lnk_d1}, {high2, lnk_d2});
      end
    end
  end

endmodule
