release_1_3: the lane pins counted from their own leaf in shift
===============================================================

Release 1.3 is commit d0059ff, which holds its record (``runs/signoff.csv``)
and ``signoff/pending``. Its database was built by one ``make signoff
THREADS=13 ECO_CORES=14`` from an empty build folder in a fresh clone of
280af5b, whose flow, RTL and constraints are those of d0059ff, and judged by
``signoff run signoff/wrp.toml --release -j 14`` in a fresh clone of
d0059ff on that build folder. The release run gave SIGNOFF PASS, so the block
is signed off. One project target that the sign-off command does not measure,
the ``core_clk`` insertion (361.5 ps against 350 ps), stays in
``signoff/pending``.

.. image:: release_1_3.png

The picture is byte for byte release 1.2's, drawn from the same final DEF.

Cause and fix
-------------

In shift every port was timed from the mean ``scan_clk`` arrival at the core
and fabric registers. The 21 lane pins launch from the link leaf, which is
tapped at the core mux and leads that mean on purpose (62.7 ps at SS in
release 1.2), so that the lane clocks meet their 420 ps target. Release 1.2
missed output hold at FF on exactly those pins (-18.9 ps, ``lnk_d1[1]``). In
shift the lane dividers shift chain data, so no lane clock runs, and nothing
outside captures the lane pins. The register port tree had the same fault and
got a clock of its own in shift (``scan_reg_clk``).

The shift constraints now give the leaf a clock of its own,
``scan_link_clk``, generated from ``scan_clk`` without division at the clock
pins of the 18 launch flops and the 3 dividers. The registers are found from
the lane pins, and the constraints stop if a path to a lane pin starts
anywhere but at a register clock pin or at other than 21 registers (both seen
to stop, on a port list with ``scan_out[0]`` added and on a count of 20). The
lane pins count from the leaf's own mean arrival. The pins exist from
synthesis on, so ``signoff run --early`` reads the same constraints on the
placed database (it passed on release 1.2's placed database: constrained,
exceptions and sdc).

Trial on release 1.2's database
-------------------------------

``signoff run signoff/wrp.toml -D variant=base-eco --only timing -j 12`` on
release 1.2's final database with the new constraints:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 156 s
   PASS  electrical   13 of 13 items passed, 156 s
   FAIL  slack        48 of 49 items passed, 157 s
           fail pending/*: nothing fails under the pending row wrp:slack: remove the row
   PASS  corners      11 of 11 items passed, 157 s
   PASS  constrained  19 of 19 items passed, 876 s
   PASS  clocks       19 of 19 items passed, 876 s
           note: 21 listed registers are not held to the mean arrival
   PASS  exceptions   3 of 3 items passed, 876 s
   PASS  sdc          25 of 25 items passed, 876 s

Every slack item passed; the one failure is the pending row that no longer
covers a miss, which 280af5b removes. One-corner OpenSTA probes with
sign-off's parasitics read the lane pins and the chain hops in shift:

.. list-table::
   :header-rows: 1

   * - Shift, FF
     - before
     - after
   * - lane pins, output hold (worst ``lnk_d1[1]``)
     - -23.8 ps (sign-off: -18.9 ps)
     - +45.2 ps (SS: +96.3 ps)
   * - chain hop out of the leaf (``lnk_d2[3]`` to ``blank_lines_q[11]``)
     - +21.5 ps
     - +21.5 ps
   * - chain hops inside the leaf, worst
     - +29.8 ps
     - +29.8 ps
   * - shift output hold, worst of every port (sign-off)
     - -18.9 ps (``lnk_d1[1]``)
     - +14.7 ps (``axi_rready``)
   * - shift hold, worst (sign-off)
     - +6.4 ps
     - +6.4 ps

No chain head or tail lies on the leaf: no ``scan_in`` port reaches a leaf
flop and no ``scan_out`` port is reached from one. In func the lanes still
count from their forwarded clocks, and the leaf's lead now has bounds of 40
to 300 ps (the specification, Clock trees): the lane clocks' 420 ps below,
and setup into the launch flops above (296.7 ps at SS on release 1.2).

The hand-off notes
------------------

Written on release 1.2's database, the shift SDC's head gave
``scan_link_clk`` a mean register arrival of 392.0 ps at SS, TT and FF. With
the three corners loaded in one session, a clock generated at its registers'
own clock pins takes one corner's latency at all three. One session a corner
gave 491.0, 355.6 and 278.1 ps, and ``scan_reg_clk``'s notes, off for the
same reason, 169.1, 125.8 and 102.1 ps where they had read 154.1, 131.7 and
119.6. ``scripts/handoff_sdc.tcl`` now takes those figures from one session a
corner (3847bbb). The constraints that it writes did not change.

The build
---------

``make signoff THREADS=13 ECO_CORES=14`` ran from an empty build folder in a
fresh clone of 280af5b. A first attempt at 2073aa8 (the same flow) was
stopped 58 minutes in by the kernel's out-of-memory killer in detailed
routing, at 32 GB, while another session ran beside it; it was not resumed,
and the build began again from an empty folder with nothing heavy beside it
during routing. Every stage ran, and none was reused. Its routed database
equals release 1.1's, which release 1.2 reused: ``6_final.def`` and
``6_final.v`` of variant ``base`` are byte for byte the same, and the stage
logs differ only in paths and times. The flow's database checksums differ from
global routing on, because 1,174 bytes of ``5_route.odb`` differ, in the order
of internal id lists; the DEF and netlist written from it do not.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis to the final database of ``base`` (detailed routing 35 min)
     - 98 min
   * - sign-off's parasitics of ``base``, and ``base``'s GDS
     - 10 min
   * - ECO repair (``flow/eco.tcl``)
     - 4 min
   * - ECO routing: first attempt blocked by 3 held nets, second clean
     - 25 min
   * - ECO final stage and GDS
     - 5 min
   * - sign-off run (-j 13)
     - 28 min
   * - views, link report and own scripts
     - 24 min

193.6 minutes in all (16:29:57 to 19:43:31). The ECO repeated release 1.2's, line for line:

.. code-block:: text

   ECO: slack before, worst over the slow and fast corners
   worst slack max -28.7
   ECO: 44 capture registers skewed
   ECO: slack after the clock edits, worst over the slow and fast corners
   worst slack max -8.6
   ECO: slack after, worst over the slow and fast corners
   worst slack max 5.4
   worst slack min 0.8
   ECO: 246 instances new or changed, 69 swapped to another flavor in place and left wired, 1 removed, 10 more nets with changed pins, 245 nets rewired
   ECO: 0 routing violations left
   ECO: wiring of 87254 held nets unchanged, 489 nets routed

make signoff's sign-off run
---------------------------

``signoff run signoff/wrp.toml -D variant=base-eco -j 13``, in the clone of
280af5b:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 191 s
   PASS  clocks       19 of 19 items passed, 951 s
   PASS  rtl          7 of 7 items passed, 1654 s
           note: not a full proof: 60 of 47040 compare points rest on 20000 random cycles (u_filter_b.blend_sum[10], u_filter_b.blend_sum[11], u_filter_b.blend_sum[12] and 57 more)
           note: nothing fails under the pending row wrp:rtl in signoff 1.6d: remove the row if its fault is mended
   FAIL  record       16 of 17 items passed, 0 s
           fail hold_slack_ns: 0.002077, recorded as -0.018925 (within 0.0168)
   SIGNOFF FAIL wrp (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed. The record failed because 280af5b's record still
held release 1.2's hold figure. b36d1c7 had already written the new one from
release 1.2's database with the new constraints (``signoff run --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``),
and every one of its 15 figures equals this run's, so no
further record run was needed.

Own scripts and views
---------------------

``make views`` and ``make own-checks`` in the same build. ``make signoff``
ended with exit 2, because the clock tree script fails on the insertion:

.. code-block:: text

   check_views: PASS, 0 problems in build/views
   link_skew: PASS, data minus lane clock -29.9 to +12.2 ps over SS and FF (window +-40)
   SCAN FLUSH PASS: 16 of 16 chains shift, 14384 of 14384 scan flops traced, 680 excepted D pins checked, 1244 cycles, 76 s
   XCHECK PASS: 13 of 13 control bits known from 0 core cycles after reset to the end of 500, 1 data outputs with unknown bits, 18 s
   clock_tree: FAIL, core_clk skew 78.9 ps, insertion 361.5 ps, lanes 394.8 to 396.3 ps, lane spread 1.6 ps, link lead 62.7 ps
   vt_share: PASS, SLVT 10738 of 85952 cells, 12.5% (limit 32%)
   utilization: PASS, 58.4% of 39509 um2 (target 56% +- 3)

The link lead of 62.7 ps lies inside the specification's new bounds of 40 to
300 ps. ``scripts/power_corners.tcl`` gave the block's power with the macros
at the specification's figures (mW):

.. list-table::
   :header-rows: 1

   * - Corner
     - logic internal
     - switching
     - leakage
     - macros
     - block
   * - SS
     - 17.410
     - 7.355
     - 1.766
     - 29.800
     - 56.331
   * - TT
     - 20.090
     - 9.417
     - 0.248
     - 29.800
     - 59.555
   * - FF
     - 27.308
     - 12.035
     - 0.153
     - 29.800
     - 69.296

At TT it lies within 0.03 mW of sign-off's 158.364 mW less the 98.788 mW
that sign-off gives the macros' abstract Liberty views (59.576 mW). The hand-off shift SDC names
``u_link.lnk_d2[4]$_SDFF_PN0_/CLK`` as the reference of ``scan_link_clk``,
with mean register arrivals of 491.0, 355.6 and 278.1 ps at SS, TT and FF.

The per-lane report (``build/views/link_skew/link_skew.rpt``), data minus
lane clock at the pins:

.. code-block:: text

   SS, 0.63 V, 100 C
   lnk_clk0    insertion to its pin, early / late: rise 340.6 / 396.3 ps, fall 339.6 / 394.9 ps
   worst of lane 0: -29.9 to +11.2 ps, 29.9 ps at lnk_d0[2] fall / clk rise   pass
   worst of lane 1: -28.9 to +11.7 ps, 28.9 ps at lnk_d1[1] fall / clk rise   pass
   worst of lane 2: -29.1 to +12.2 ps, 29.1 ps at lnk_d2[1] fall / clk rise   pass
   lane clocks against each other: 1.6 ps (limit 150)   pass

   FF, 0.77 V, 0 C
   lnk_clk0    insertion to its pin, early / late: rise 179.5 / 206.9 ps, fall 180.1 / 207.3 ps
   worst of lane 0: -12.8 to +7.1 ps, 12.8 ps at lnk_d0[1] rise / clk fall   pass
   worst of lane 1: -11.9 to +7.5 ps, 11.9 ps at lnk_d1[1] rise / clk fall   pass
   worst of lane 2: -12.4 to +7.4 ps, 12.4 ps at lnk_d2[5] rise / clk fall   pass
   lane clocks against each other: 1.5 ps (limit 150)   pass

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2
     - release 1.3
   * - Shift output hold, worst (FF)
     - -18.9 ps on the 21 lane pins (``lnk_d1[1]``)
     - +14.7 ps (``axi_rready``)
   * - Hold, worst of every mode and corner
     - -18.9 ps
     - +2.1 ps (func, SS, ``lnk_d0[2]``)
   * - Setup, worst (SS, func)
     - +0.8 ps
     - +0.8 ps
   * - Lane outputs, setup at SS
     - +2.8 ps
     - +2.8 ps
   * - Power (TT, bench workload), sign-off
     - 158.4 mW
     - 158.4 mW
   * - Power for the chip's budget (TT, SS, FF)
     - not computed
     - 59.6, 56.3, 69.3 mW
   * - core_clk skew, insertion
     - 78.9 ps, 361.5 ps
     - 78.9 ps, 361.5 ps
   * - Lane clocks
     - 394.8 to 396.3 ps
     - 394.8 to 396.3 ps
   * - Link data minus lane clock
     - -29.9 to +12.2 ps
     - -29.9 to +12.2 ps
   * - Link lead, and its bounds
     - 62.7 ps, 20 to 100 ps
     - 62.7 ps, 40 to 300 ps
   * - scan_link_clk in the shift SDC's notes
     - (no such clock)
     - 491.0, 355.6, 278.1 ps
   * - rtl in make signoff's run
     - pass, 7 of 7, 2,466 s
     - pass, 7 of 7, 1,654 s

The release run
---------------

``signoff run signoff/wrp.toml --release -j 14 --out build/signoff/wrp-release``
in a fresh clone of d0059ff on the build folder, started as soon as ``make
signoff``'s own run had given its verdict, beside the views and own scripts
(27 minutes):

.. code-block:: text

   PASS  slack        48 of 48 items passed, 202 s
   PASS  clocks       19 of 19 items passed, 1042 s
   PASS  gatesim      24 of 24 items passed, 1240 s
   PASS  mutants      2 of 2 items passed, 1285 s
   PASS  rtl          7 of 7 items passed, 1621 s
           note: not a full proof: 60 of 47040 compare points rest on 20000 random cycles (u_filter_b.blend_sum[10], u_filter_b.blend_sum[11], u_filter_b.blend_sum[12] and 57 more)
           note: nothing fails under the pending row wrp:rtl in signoff 1.6d: remove the row if its fault is mended
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_band_cycles=35174 synth_cells=78408 die_area_um2=41292 core_area_um2=39509 cell_area_um2=13053 wire_length_um=6.9778e+05 power_mw=158.36 period_ns=0.8417 setup_slack_ns=0.000775 hold_slack_ns=0.002077 timed_endpoints=63153 ...
   SIGNOFF PASS wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed. The rtl check, which failed in the release runs of
releases 1.0 and 1.2, passed here as in ``make signoff``'s run; since nothing
failed under its ``tool:`` row, the row was taken out of ``signoff/pending``
after the run, which leaves only the clock tree's insertion there. The
history of that check's two verdicts stays in the README.

One earlier start of the release run does not count. A script that was to
start it after ``make signoff``'s verdict matched the verdict line of the
pre-ECO parasitics run instead, and started it at 18:49, while the ECO's last
stage was still writing the final database. It was stopped about 20 seconds
later, after the lock check alone, and its folder was emptied by the run
above.

Not run
-------

``scripts/rtl_cosim.py`` was not run on release 1.3's netlist, which equals
release 1.2's byte for byte, where it passed. The parity ECO was not run on
this database. No chip-level timing or IR analysis was run on the views.
