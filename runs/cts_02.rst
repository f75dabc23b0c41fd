cts_02: clock tree of the re-pipelined RTL
==========================================

place_05's database was taken through ``flow/cts_pre.tcl``, the tree builder
and ``flow/cts_post.tcl`` with cts_01's fixes: gates split at 20, clock muxes
at their pins, SLVT tree buffers, each SRAM clock pin on its own buffer, and
the 21 link launch flops on one leaf of their own fed two levels above their
first leaf.

First build, with repair. The first build came out in LVT tree buffers
(``CTS_BUF_LIST`` still named them; the cts_01 trials had set SLVT on the
command line), and one split gate's enable stayed on its OR3x1 across 45
copies (504 ps on one wire). Setup repair over the worst 5% of the failing
endpoints took WNS from -90.0 to -25.6 ps at SS. Hold repair then started at
-268 ps on the scan enable pins of every scan flop: the flow's constraints
leave scan_en free with a zero input delay against core_clk, which reads as a
hold miss against the built tree. After 4,942 buffers and 68 minutes it
stopped in the resizer:

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 5 -verbose
        0 |       0 |       0 |            0 |    +0.0% | -267.977 | -681597.688 | u_xbar.g_color[0].data_word[24]$_DFF_P_/SE
    14510 |     244 |    4942 |            0 |    +1.6% |  -76.055 |   -8509.758 | u_xbar.g_bank[9].u_bank.u_macro/raddr_in[1]
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_filter_b.blend_sum\[9\]$_DFF_P_/QN'.

Fixes: SLVT tree buffers in ``flow/config.mk``, ``repair_design`` after the
gate split (19 slew and 1 capacitance violations, 60 buffers), no hold check
from scan_en itself in ``flow/wrp_flow.sdc`` (the scan data paths keep their
hold repair), and each SRAM clock buffer fed two levels above its leaf, so the
macros' 50 ps input hold needs no delay cells and the cache read gains the
same time.

Second build, without repair, measured with the own scripts and
``flow/report_timing.tcl`` at SS with placement parasitics:

.. code-block:: text

   figure                                             ps    limit
   core_clk skew, late side                         76.1       80   pass
   core_clk skew, early side                        67.6       80   pass
   core_clk insertion (latest sink, late)          413.5      350   FAIL
   lnk_clk0 insertion (late, either edge)          461.8      420   FAIL
   lnk_clk1 insertion (late, either edge)          460.6      420   FAIL
   lnk_clk2 insertion (late, either edge)          461.8      420   FAIL
   lane clocks against each other                    1.2      150   pass

   group              pins  early min  early max   late min   late max
   registers         11910      292.8      346.4      338.2      400.7
   SRAM clocks          22      293.8      360.4      337.4      413.5

   link_skew: PASS, data minus lane clock -13.7 to +13.8 ps over SS and FF (window +-40)

   group          wns_ps       tns_ps  failing
   fab_clk         -70.1       -160.3        4
   reg_clk         -29.5        -29.5        1
   core_clk        -94.9     -26303.2     1111
   worst slack min -49.02

.. list-table::
   :header-rows: 1

   * - Figure
     - cts_01 be1 (landing RTL)
     - cts_01 be4 (landing RTL)
     - cts_02 (place_05)
   * - core_clk skew, late side, ps
     - 222.4
     - 86.2
     - 76.1
   * - core_clk insertion, ps
     - 572.0
     - 430.2
     - 413.5
   * - lane-clock insertion, ps
     - 619.1 to 631.9
     - 504.3 to 510.9
     - 460.6 to 461.8
   * - lane data against lane clock, ps
     - -26.8 to +35.1
     - -31.4 to +34.2
     - -13.7 to +13.8

The link now meets its window at both corners: with the 25 ps setup
uncertainty the worst pin has 1.2 ps to spare, and every lane pin launches
from the one leaf. The core_clk skew meets its target. Insertion misses by
64 ps and the lane clocks by 41 ps: the port's driving cell and the mux take
94 ps before the first tree buffer, and the tree has seven levels to the
registers. The setup and hold figures above are before any repair.

Not judged here: repair after the tree (the next build repairs with the
fixes above), the fast corner's hold, routing.
