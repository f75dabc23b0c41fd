release_1_1: one uninterrupted make signoff at a commit that holds its record
=============================================================================

Release 1.1 is commit bc84e51, which holds release 1.0's flow files and, in
``runs/signoff.csv``, ``signoff/pending`` and the documents, release 1.0's
record. It was built by one ``make signoff THREADS=13 ECO_CORES=14`` in a fresh
clone of bc84e51, started on an empty build folder and not resumed (239.7
minutes), and judged in the same checkout, which lies beside the project's
locked limits, by ``signoff run signoff/wrp.toml --release -j 10``. Release
1.0's build had been resumed once after a fix to the ECO step and judged at a
later commit (runs/release_1_0.rst); this one closes that gap.

The database came out as release 1.0's: the placed database has the flow's
checksum ``f9a3f58c1d11f851a699``, global routing ended at -18.19 ps, the ECO
started from -28.7 ps and +0.8 ps, the sign-off run's record check passed all
17 figures against ``runs/signoff.csv``, the own scripts gave the same lines,
and ``flow/layout_image.py`` drew a picture byte for byte equal to
``release_1_0.png`` (compared with ``cmp``), so that picture stands for both.
The block is not signed off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis to placement
     - 26 min
   * - tree and repair
     - 23.7 min
   * - global routing and repair
     - 17.8 min
   * - detailed routing
     - 55.2 min
   * - final stage, sign-off's parasitics, ECO repair and routing, ECO final stage
     - 47 min
   * - sign-off run (-j 13)
     - 48 min
   * - views, link report and own scripts
     - 22 min

Other work shared the machine during the run (the ECO trials eco_01 and
eco_02 on release 1.0's database, at 3 to 12 threads, never beside a detailed
route); the figures did not move, since each stage repeats at its pinned
thread count.

make signoff's sign-off run
---------------------------

``signoff run signoff/wrp.toml -D variant=base-eco -j 13``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  slack        41 of 48 items passed, 266 s
           fail setup/func/SS: -0.030731 ns (at least 0), u_sched.u_tags.l2_match_q[52]$_DFF_P_/QN to u_sched.u_tags.reads_out_q[8]$_SDFF_PP0_/D; 25 of 31405 endpoints miss, by 0.2237 ns in all
           fail output_setup/func/SS: -0.005756 ns (at least 0), u_link.lnk_d2[3]$_SDFF_PN0_/QN to lnk_d2[3]; 18 of 93 endpoints miss, by 0.08956 ns in all
           fail output_hold/shift/SS: -0.00075 ns (at least 0), u_fetch.axi_rready$_SDFF_PN0_/QN to axi_rready; 1 of 112 endpoints miss
           fail output_hold/shift/TT: -0.017211 ns (at least 0), u_fetch.axi_rready$_SDFF_PN0_/QN to axi_rready; 14 of 112 endpoints miss
           fail hold/shift/TT: -0.005441 ns (at least 0), scan_in[4] to u_regs.regs[221]$_SDFFE_PN0P_/SI; 1 of 30722 endpoints miss
           fail output_hold/shift/FF: -0.027053 ns (at least 0), u_fetch.axi_rready$_SDFF_PN0_/QN to axi_rready; 59 of 112 endpoints miss
           fail hold/shift/FF: -0.007204 ns (at least 0), scan_in[4] to u_regs.regs[221]$_SDFFE_PN0P_/SI; 1 of 30722 endpoints miss
   OPEN  clocks       17 of 19 items passed, 1400 s
           fail slew/func/TT: 63.942 ps (at most 60), u_fetch.cache_wdata[70]$_DFF_P_/CLK; 2 of 14480 pins over
           fail slew/shift/TT: 63.942 ps (at most 60), u_fetch.cache_wdata[70]$_DFF_P_/CLK; 2 of 14480 pins over
   PASS  rtl          7 of 7 items passed, 2532 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN wrp (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: design, bench, coverage, mutants, gatesim, size,
equiv, structure, crossings, placement, macros, grid, routing, power, ir,
drc, lvs, corners, parasitics, electrical, sdc, constrained, exceptions and
goals. The rtl check passed, and its ``tool:`` row did not fail the run.

The release run
---------------

``signoff run signoff/wrp.toml --release -j 10`` in the same checkout, on
the same database (50 minutes for its longest check, rtl):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  slack        41 of 48 items passed, 354 s
           (the seven items above, with the same figures)
   FAIL  clocks       17 of 19 items passed, 1703 s
           fail slew/func/TT: 63.942 ps (at most 60), u_fetch.cache_wdata[70]$_DFF_P_/CLK; 2 of 14480 pins over
           fail slew/shift/TT: 63.942 ps (at most 60), u_fetch.cache_wdata[70]$_DFF_P_/CLK; 2 of 14480 pins over
   PASS  rtl          7 of 7 items passed, 3026 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_band_cycles=35174 synth_cells=78408 die_area_um2=41292 core_area_um2=39509 cell_area_um2=13047 wire_length_um=6.978e+05 power_mw=158.3 period_ns=0.8417 setup_slack_ns=-0.030731 hold_slack_ns=-0.027053 ...
   SIGNOFF FAIL wrp (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Slack and clocks fail because a release admits no open item; they are the
items that ``signoff/pending`` held at bc84e51. Every other check passed,
rtl included. ``runs/signoff.csv`` was not written again: the record check
found all 17 figures equal to it.

Own scripts and the link report
-------------------------------

.. code-block:: text

   check_views: PASS, 0 problems in build/views
   link_skew: PASS, data minus lane clock -20.5 to +20.8 ps over SS and FF (window +-40)
   SCAN FLUSH PASS: 16 of 16 chains shift, 14384 of 14384 scan flops traced, 680 excepted D pins checked, 1244 cycles, 130 s
   XCHECK PASS: 13 of 13 control bits known from 0 core cycles after reset to the end of 500, 1 data outputs with unknown bits, 29 s
   clock_tree: FAIL, core_clk skew 81.4 ps, insertion 364.4 ps, lanes 385.3 to 386.8 ps, lane spread 1.5 ps, link lead 64.2 ps
   vt_share: PASS, SLVT 10690 of 85885 cells, 12.4% (limit 32%)
   utilization: PASS, 58.4% of 39509 um2 (target 56% +- 3)

The per-lane figures are release 1.0's, lane by lane (runs/release_1_0.rst).

The rtl check, again
--------------------

The same check, run alone on release 1.0's database at -j 4 in this session
(``signoff run --only rtl``), passed 7 of 7 in 799 s, and it passed here in
make signoff's run (2,532 s) and in the release run (3,026 s). Over final_04's,
release 1.0's and this database it has passed five times and failed twice. Its ``tool:`` row
stays, with ``scripts/rtl_cosim.py`` in its place.

Since this release
------------------

The post-route ECO has changed since bc84e51 (runs/eco_01.rst,
runs/eco_02.rst): on the same routed database it closes the clock slew, the
fabric outputs' and scan_in[4]'s hold in shift and the clock tree's skew, and
narrows setup. Those figures come from ECO trials, not from a release.
