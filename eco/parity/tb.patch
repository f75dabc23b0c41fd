--- a/tb/README.rst
+++ b/tb/README.rst
@@ -26,7 +26,7 @@
    * - ``wrp_tb_pose_source.sv``
      - Pose and pupil stream source
    * - ``wrp_tb_link_rx.sv``
-     - Link receiver on the forwarded clocks: parity, hsync, vsync and de
+     - Link receiver on the forwarded clocks: odd parity, hsync, vsync and de
        against the panel timing, and each active pixel against the reference, or
        black from some pixel to the end of a late band
    * - ``wrp_tb.sv``
@@ -40,6 +40,10 @@
 says so. The small panels (144 pixels wide) take their meshes from formulas in
 the bench.
 
+Every lane word must have odd parity, from the first lane-clock period after
+a core reset ends. Only the word that an asserted reset cuts short is not
+judged.
+
 A pixel that does not match is an error. Black pixels are accepted only in a
 band that the run expects to be late, and only from some pixel to the end of
 the band. A band may use any of the last three pose samples sent, and never an
@@ -110,7 +114,7 @@
        starts, and five stops 30 to 34 cycles before the earliest stop after
        which LATENCY is set, where the pixel stream starts. LATENCY must stay
        0 after a stop that comes before the band's first FIFO word. After
-       every stop the link data must be 0 with the lane clocks running, and
+       every stop each lane must send 0x800 with its clock running, and
        no read may be issued from 100 ns after the core has applied the write
        up to the next enable. Each stop near the pixel stream's start is
        followed by an enable whose first two lines must be exact, and the last
@@ -137,7 +141,8 @@
    * - ``reset_reg``
      - Register map, reset values, field widths, unmapped addresses, writes
        ignored while enabled; reg reset alone mid-band, an ID read in the first
-       cycle after it, link data 0 with the lane clocks running, then a frame.
+       cycle after it, 0x800 on each lane with the lane clocks running, then a
+       frame.
    * - ``reset_sweep``
      - 100 ns resets (core, fab, reg and all three) asserted in every core cycle
        of a register write and in every fab cycle of a mesh burst, and a core
--- a/tb/wrp_tb_link_rx.sv
+++ b/tb/wrp_tb_link_rx.sv
@@ -36,8 +36,8 @@
       fail("link clocks or data not low while the core is in reset");
   end
 
-  function automatic bit parity_even(logic [11:0] word);
-    return ^word == 1'b0;
+  function automatic bit parity_odd(logic [11:0] word);
+    return ^word == 1'b1;
   endfunction
 
   // Candidates of a band from the timed sample: dt from its arrival to the link start of line 8, and
@@ -174,7 +174,7 @@
     bit want_de;
     int value;
     rx_pixels++;
-    if (!parity_even(red) || !parity_even(green) || !parity_even(blue))
+    if (!parity_odd(red) || !parity_odd(green) || !parity_odd(blue))
       fail($sformatf("link parity error, words %h %h %h", red, green, blue));
     hsync = red[10];
     vsync = green[10];
@@ -184,7 +184,7 @@
 
     if (!rx_locked) begin
       if (band_open) band_open = 0;
-      if (rx_expect_idle && (red != 0 || green != 0 || blue != 0))
+      if (rx_expect_idle && (red != 12'h800 || green != 12'h800 || blue != 12'h800))
         fail($sformatf("link data %h %h %h while the block is disabled", red, green, blue));
       if (!rx_want_lock) begin
         seen_vsync = 0;
@@ -229,18 +229,23 @@
     if (rx_h == h_active - 1 && rx_v % 16 == 15) close_band();
   endfunction
 
-  // Sample each unit interval in its middle, on the forwarded clock
+  // Sample each unit interval in its middle, on the forwarded clock. A word is judged only if the core reset
+  // was high at every core_clk edge from its rise to its sample, so the first word after a reset is checked
+  // and a word that a reset cuts short is not. The margin of one covers reset_cycle being taken before or
+  // after the top counts the same edge.
   initial begin
     logic [5:0] high0;
     logic [5:0] high1;
     logic [5:0] high2;
     realtime rise;
     realtime fall;
+    longint rise_cycle;
     bit clocks_ok;
     forever begin
       @(posedge lnk_clk0);
       rise = $realtime;
       #(core_half_ns);
+      rise_cycle = cycle;
       high0 = lnk_d0;
       high1 = lnk_d1;
       high2 = lnk_d2;
@@ -249,7 +254,7 @@
       fall = $realtime;
       #(core_half_ns);
       clocks_ok = clocks_ok && !lnk_clk1 && !lnk_clk2;
-      if (cycle - reset_cycle > 8 && fall - rise < 3.0 * core_half_ns && (cycle >= rx_quiet_until || rx_locked)) begin
+      if (reset_cycle < rise_cycle - 1 && fall - rise < 3.0 * core_half_ns && (cycle >= rx_quiet_until || rx_locked)) begin
         if (!clocks_ok) fail("lane clocks differ");
         take_pixel({high0, lnk_d0}, {high1, lnk_d1}, {high2, lnk_d2});
       end
