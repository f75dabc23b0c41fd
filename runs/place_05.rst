place_05: re-pipelined RTL, placed with setup repair
=====================================================

The RTL paths that missed in place_02 and place_03 were re-pipelined unit by
unit (blend multiply-accumulate, pose multiply, cell setup, walker adds,
filter bilinear sums, output FIFO occupancy, scheduler panel compares and
counters), each unit checked at SS without wires to at least +150 ps
register to register and with the bench, before the whole design was
synthesised and placed again with ``make place`` (six threads).

Synthesis gave 78,052 cells, 64,052 without buffers, inverters and ties, and
20,483 um2 with the macros (synth_03). The floorplan check reads 56.5%
utilization after placement; SLVT is 7.9% of 81,103 placed cells.

.. code-block:: text

   group          wns_ps       tns_ps  failing
   core_clk         -6.9        -11.6        3
   lnk_clk0        -78.4       -470.4        6
   lnk_clk1        -78.4       -470.3        6
   lnk_clk2        -78.4       -470.4        6
   without the lane clocks: wns -6.9 ps, tns -11.6 ps
   worst slack min 12.39

   Startpoint: u_blend.r_tag[2]   Endpoint: u_blend.operand_a[15]         -6.9
   Startpoint: u_sched.u_tags.l2_match_q[24]
                                  Endpoint: u_sched.u_tags.reads_out_q[6]  -0.2

.. list-table::
   :header-rows: 1

   * - Figure
     - place_02
     - place_03
     - place_05
   * - WNS, core_clk, fab_clk and reg_clk, ps
     - -120.2
     - -119.9
     - -6.9
   * - failing register endpoints
     - 314
     - 344
     - 3
   * - TNS of those, ps
     - -11,477
     - -11,800
     - -11.6
   * - synthesised cells
     - 76,442
     - 79,105
     - 78,052

Every register path is inside the placed target (no worse than -42 ps). The
lane-data ports read -78.4 ps because the lane clocks are still ideal here:
the check compares data launched through a flop and its output cells against
a lane-clock edge at time zero, without the divider flop and the same cells
that launch the real lane clock. They are judged after the clock tree (see
cts_01 and the clock_tree row of signoff/pending), and the flow's constraints
now keep repair off them.

The floorplan check passes apart from the filters' positions: the red
filter's registers are centred at x 72.2 um (its banks span 2.2 to 65.6 um)
and the green at 237.2 um (banks 96.2 to 159.6 um), so floorplan_filters
stays open.

Not checked: hold (12.4 ps minimum before the tree), the fast corner, the
shift mode.

.. image:: place_05.png
   :width: 480
