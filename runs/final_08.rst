final_08: a fourth ECO round with named edits on the worst path
================================================================

final_08 repairs final_07's ``base-eco-eco-eco`` once more, with the fourth
ECO round of commit 7a584a5 (``make eco-fourth``), and signs off the result,
``base-eco-eco-eco-eco``. No earlier stage was run again: ``base`` and the
first three rounds are final_07's, in the same build folder, and the first
three rounds rebuild as they ran, because the fourth round's settings are
passed to ``flow/eco.tcl`` for that round alone (``ECO_ARGS``). The round
was timed with the parasitics of final_07's sign-off run of
``base-eco-eco-eco`` (``build/signoff/wrp``), which ``make eco-fourth``
extracts again into ``build/signoff/wrp-eco3``; it ran as ``make eco
FLOW_VARIANT=base-eco-eco-eco SIGNOFF_OUT=build/signoff/wrp ECO_ARGS='...'``
with ``ECO_CORES=14``, from 15:42 to 16:05.

Why the third round lost its gain
---------------------------------

Two probes on ``base-eco-eco-eco`` in a flow session, with sign-off's
parasitics and then with every net estimated (``estimate_parasitics
-placement``), separated the estimate from the swaps. On the worst path
(``l2_match_q[15]`` to ``reads_out_q[8]``, -15.66 ps with sign-off's
parasitics) the two long nets that the third round's pin swaps had rewired
read 12.03 and 11.16 fF of wire extracted, and 9.50 and 6.87 fF estimated;
the net ahead of them 8.12 against 6.59. The repair's gain on that path had
come from those estimates. A sample of every 40th signal net (2,118 nets)
compared the two over the whole block:

.. code-block:: text

   estimate      nets   extracted / estimated wire capacitance
                        sum    p10    p50    p75    p90
   under 1 fF    1655   0.92   0.59   0.89   1.04   1.20
   1 to 3 fF      237   1.01   0.80   0.98   1.07   1.24
   3 to 6 fF      107   1.10   0.86   1.05   1.17   1.30
   over 6 fF      119   1.19   0.88   1.13   1.25   1.52

The longer the net, the more the estimate falls short, and the worst path's
two nets (1.27 and 1.62) lie in the upper tail.

What the fourth round does
--------------------------

- Estimated wires at 1.25 times the platform's resistance and capacitance
  per micron (the upper quartile of the nets over 6 fF).
- No pin swaps in the setup repair.
- The capture register of each setup endpoint under the 10 ps margin takes
  its SLVT flavor, which has the same layout and keeps its wires: 31
  registers, ``reads_out_q[8]`` from -15.5 to -10.4 ps.
- Three named edits, each checked against the cell's master and place
  before it is made. With the estimates at 1.25, the repair found no move on
  the worst path that gained in its own view: a first try of the round
  without the edits read -10.2 ps after the repair and was stopped while it
  routed. The edits were read off probes:

  - ``_081466_`` (OR4x2) moved from x 107.1 to 140.0 um. It sat 51 um west
    of its critical driver and 40 um west of its load, both near x 150.
    With every net estimated, the move gained that path 82.5 ps at x 142,
    and its other inputs kept 12.4 ps and more.
  - ``_076204_`` (AO33x2) moved from 182.5,82.3 to 168.0,80.0, toward its
    load 36 um west; with every net estimated the next path gained 11.2 ps
    and the cell's other inputs kept 26.4 ps and more.
  - The useful-skew buffer of ``reads_out_q[8]`` (``eco_skew_022431``,
    BUFx2 RVT from an earlier round) made an HB1xp67 RVT: the register is
    clocked at 363.3 ps instead of 360.1, under the latest register clock of
    ``core_clk`` (372.9 ps), for +3.6 ps of setup; hold at its data input
    keeps 48.1 ps.

  A trial round with the first move alone (same settings otherwise) routed
  clean and read -6.4 ps at ``reads_out_q[8]`` with sign-off's parasitics of
  its database, on the path through ``_076204_``; no upsizing of a cell on
  that path gained setup with its wires as routed, which led to the second
  move and the skew buffer.

Post-route ECO, round 4
-----------------------

.. code-block:: text

   worst slack max -15.7          (before; TNS -30.1)
   ECO: 0 capture registers skewed
   ECO: 31 capture registers swapped to SLVT
   ECO: _081466_ (OR4x2_ASAP7_75t_SL) moved from 107.1,77.0 to 140.0,77.0
   ECO: _076204_ (AO33x2_ASAP7_75t_SL) moved from 182.5,82.3 to 168.0,80.0
   ECO: eco_skew_022431 BUFx2_ASAP7_75t_R to HB1xp67_ASAP7_75t_R: u_sched.u_tags.reads_out_q[8]$_SDFF_PP0_/CLK clocked at 363.3 ps
   repair_timing ... -skip_pin_swap -setup: 43 flavor swaps, 1 buffer
   worst slack max -9.0           (after the repair, in the flow's view, which times the moved cells' nets as they were routed)
   worst slack min -3.4
   ECO: 9 instances new or changed, 73 swapped to another flavor in place and left wired, 0 removed, 0 more nets with changed pins, 20 nets rewired
   ECO: 26 nets listed for routing

The flow's view does not time a moved cell's nets again until they are
routed, so its -9.0 ps does not count the two moves. The first routing
attempt routed the 26 nets clean in 7 passes (92, 9, 7, 5, 1, 1, 0).
Sign-off's parasitics of ``base-eco-eco-eco-eco`` (``signoff run --only
parasitics``, 244 s) and the same flow session as above then read setup
+4.6 ps at ``reads_out_q[8]`` (TNS 0) and, with both corners loaded, hold
-3.4 ps at a scan input, as the same probe read on final_07's database,
whose sign-off found hold met.

The sign-off of ``base-eco-eco-eco-eco``
----------------------------------------

``signoff run signoff/wrp.toml --record -j 13`` (folder
``build/signoff/wrp``, from 16:12:37, with the views and the own scripts
beside it at ``nice 19`` from 16:18) ended at 17:06:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 334 s
   PASS  clocks       19 of 19 items passed, 2646 s
   PASS  rtl          7 of 7 items passed, 3119 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wrp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_band_cycles=35137 synth_cells=78524 die_area_um2=41292 core_area_um2=39509 cell_area_um2=13030
            wire_length_um=6.9984e+05 power_mw=158.45 period_ns=0.8417 setup_slack_ns=0.002135 hold_slack_ns=0.001969

Every check passed: lock, placement, size, structure, design, grid, bench
18 of 18, crossings, equiv, coverage, parasitics, electrical, slack,
corners, lvs, power, macros, ir, gatesim 24 of 24, drc, routing, mutants,
constrained, clocks, exceptions, sdc, goals and rtl. ``runs/signoff.csv``
holds the figures that this run wrote.

.. list-table:: Setup and hold at the worst corner, sign-off (ps)
   :header-rows: 1

   * - Check
     - final_07, ``base-eco-eco-eco``
     - final_08, ``base-eco-eco-eco-eco``
   * - setup, func, SS, registers
     - −15.7 (``reads_out_q[8]``, 6 endpoints)
     - +4.6 (``reads_out_q[8]``)
   * - setup, func, SS, lane outputs
     - met
     - +2.1 (``lnk_d1[4]``)
   * - hold, func, SS, lane outputs
     - +2.0
     - +2.0 (``lnk_d0[1]``)
   * - hold, func, FF, registers and macros
     - met
     - +4.5 (a basis memory's ``addr_in[0]``)
   * - hold, shift, SS and FF
     - met
     - +11.7 and +4.5
   * - port skew, core_clk, SS (limit 42.1)
     - met
     - 25.2
   * - clock slew, TT (limit 60)
     - met
     - 52.9

The own scripts and the views
-----------------------------

``make own-checks FLOW_VARIANT=base-eco-eco-eco-eco`` and ``make views``
ran beside the sign-off command at ``nice 19``. The power script's three
corners were run again once sign-off had written its workload activity.

.. code-block:: text

   SCAN FLUSH PASS: 16 of 16 chains shift, 14408 of 14408 scan flops traced, 680 excepted D pins checked, 1244 cycles, 218 s
   XCHECK PASS: 13 of 13 control bits known from 0 core cycles after reset to the end of 500, 1 data outputs with unknown bits, 40 s
   clock_tree: FAIL, core_clk skew 74.9 ps, insertion 373.0 ps, lanes 394.9 to 396.5 ps, lane spread 1.7 ps, link lead 72.2 ps
   vt_share: PASS, SLVT 10646 of 85575 cells, 12.4% (limit 32%)
   utilization: PASS, 58.4% of 39509 um2 (target 56% +- 3)
   power: block SS 56.382, TT 59.644, FF 69.377 mW; clock network 12.276, 13.649, 18.692 mW
   check_views: PASS, 0 problems in build/views
   link_skew: PASS, data minus lane clock -30.0 to +12.9 ps over SS and FF (window +-40)

The ``core_clk`` insertion (373.0 ps against 350 ps) is the pending
``clock_tree`` row, whose best figure stays release 1.4's 361.5 ps.

What is open
------------

- The insertion of ``core_clk``, as above.
- This database reuses final_06's ``base`` (same flow key) and final_07's
  first three rounds from the same build folder. ``make signoff`` from an
  empty build folder at this commit, which would build all of it again, has
  not been run.
- The round's three named edits belong to this database: on another, the
  cell checks stop the round (``FLW-7``) instead of editing the wrong cell.
- The flow's view still reads hold -3.4 ps at two scan inputs
  (``u_pose.partial[0][9]``, ``u_regs.cfg[199]``) with both corners loaded
  in one session. Sign-off, one corner at a time, meets hold everywhere, as
  it did on final_07.

.. image:: final_08.png

The picture is variant ``base-eco-eco-eco-eco``'s ``6_final.def`` drawn by
``flow/layout_image.py``. It is byte for byte ``runs/final_07.png``, because
the round's cells do not show at its scale.
