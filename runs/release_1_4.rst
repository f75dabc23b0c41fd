release_1_4: odd lane parity as an ECO on release 1.3's database
================================================================

Release 1.4 is the odd-parity ECO (``eco/parity/``, the specification, Late
changes) on release 1.3's final database, judged by its own configuration,
``signoff/wrp_parity.toml``. Both were built by one ``make signoff
THREADS=13 ECO_CORES=14`` from an empty build folder in a fresh clone of
6c16fdf, the first commit whose ``make signoff`` runs the ECO, and both
configurations were judged by ``signoff run --release`` on that build folder.
Both release runs gave SIGNOFF PASS: ``signoff/wrp.toml`` 29 checks passed,
``signoff/wrp_parity.toml`` 30, each with rtl 7 of 7 and the record 17 of 17,
so release 1.4 is signed off. One project target that the sign-off command
does not measure, the ``core_clk`` insertion (361.5 ps against 350 ps), stays
in ``signoff/pending`` for both databases.

.. image:: release_1_4.png

The picture, drawn from variant ``base-eco-parity``'s final DEF, is byte for
byte release 1.3's: the three new cells do not show at its scale.

The clone was moved from 6c16fdf to 5e9d529 at 21:40, during global routing.
The two commits differ in documents, ``scripts/rtl_cosim.py`` and the
``wrp-parity`` rows of ``runs/signoff.csv``, which only the record check
reads; the Makefile, flow, RTL, bench, constraints and configurations are
the same.

The build
---------

Every stage ran, and none was reused. The released database came out as
release 1.3's: ``6_final.def`` and ``6_final.v`` of variants ``base`` and
``base-eco`` are byte for byte release 1.3's, and the post-route ECO repeated
line for line (worst slack max -28.7 ps before, 5.4 after; 246 instances new
or changed; first routing attempt blocked by 3 held nets, second clean). The
parity ECO's ``6_final.def`` and ``6_final.v`` are byte for byte those of
parity_02 and parity_03, on release 1.3's own build. The patched RTL's
synthesis differs from parity_02's only in the source paths that Yosys writes
into its attributes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis to the final database of ``base`` (detailed routing 37 min)
     - 105 min (20:43:21 to 22:28)
   * - sign-off's parasitics of ``base``; beside it, the patched sources and
       their synthesis (``parity-synth``, 4 min)
     - 4 min
   * - post-route ECO repair (``flow/eco.tcl``)
     - 4 min
   * - ECO routing: first attempt blocked by 3 held nets, second clean
     - 28 min
   * - ECO final stage and GDS
     - 6 min
   * - sign-off run on ``base-eco`` (-j 13)
     - 27 min (to 23:36:09)
   * - parity ECO: ``flow/eco_parity.tcl`` 2 min, routing of 10 nets 4 min,
       final stage and GDS 8 min; beside it and the next step, release 1.3's
       views and own scripts
     - 14 min (to 23:49:37)
   * - sign-off run on ``base-eco-parity`` (-j 13)
     - 36 min (to 00:25:53)
   * - the parity ECO's own scripts and views, side by side
     - 25 min (to 00:50:51)

247.5 minutes in all (20:43:21 to 00:50:51). The build's exit status was 2, from
the clock tree script alone (below).

The change as the script applied it
-----------------------------------

.. code-block:: text

   Parity ECO: lane 0, 5 gates between 4 inputs and u_link.lnk_d0[5]$_SDFF_PN0_/D
   Parity ECO: lane 0: no inverter gives the patched function. _130713_ (NAND2x1_ASAP7_75t_R) drives _130714_/B and also _130757_/B, so it is copied with B on _001848_ in place of _068224_
   Parity ECO: lane 1: no inverter gives the patched function. _130709_ (NAND2x1_ASAP7_75t_R) drives _130710_/B and also _130744_/B, so it is copied with B on _001849_ in place of _068221_
   Parity ECO: lane 2: no inverter gives the patched function. _130705_ (NAND2x1_ASAP7_75t_R) drives _130706_/B and also _130731_/B, so it is copied with B on _001850_ in place of _068218_
   Parity ECO: lane 0 patched function holds over 16 input states
   Parity ECO: lane 1 patched function holds over 16 input states
   Parity ECO: lane 2 patched function holds over 16 input states
   Parity ECO: lane 0 copy eco_parity_copy_0 (NAND2x1_ASAP7_75t_R) at 233.604 37.530 um, driving _130714_/B
   Parity ECO: lane 1 copy eco_parity_copy_1 (NAND2x1_ASAP7_75t_R) at 236.736 38.340 um, driving _130710_/B
   Parity ECO: lane 2 copy eco_parity_copy_2 (NAND2x1_ASAP7_75t_R) at 232.956 39.960 um, driving _130706_/B
   Parity ECO: 3 cells added, 10 nets listed for routing: _001848_ _001849_ _001850_ _001851_ _068219_ _068222_ _068225_ eco_parity_net_0 eco_parity_net_1 eco_parity_net_2
   ECO: 87736 nets held (1749497 shapes), 10 to route, 174 single-pin nets
   ECO: 0 routing violations left
   ECO: wiring of 87736 held nets unchanged, 10 nets routed

The specification asks for one inverter a lane. On this netlist the gate
through which each lane's parity bit reaches its launch flop also drives the
word register's own hold leg, so no lone inverter gives the patched function
there. Each lane instead gets a copy of that NAND2x1 with its word input
taken from the net of opposite polarity, and the old gate keeps the hold leg
(design review P14).

Frozen figures
--------------

The frozen check of ``make signoff``'s ECO run, against release 1.3's final
database of the same build:

.. list-table::
   :header-rows: 1

   * - Item
     - Goal
     - Figure
   * - ports, pins, pin order, outline, placement, clock tree
     - no change
     - 0 changes each
   * - V7, M8, V8, M9
     - no change
     - 0 changes each
   * - cells added
     - 3
     - 3 (the three NAND2x1 copies)
   * - cells removed, resized, moved
     - 0
     - 0, 0, 0
   * - nets rerouted
     - at most 10
     - 10

Timing before and after
-----------------------

Every setup and hold item of the two sign-off runs of ``make signoff``, on
``base-eco`` (release 1.3's database) and on ``base-eco-parity``, reads the
same, to the 0.1 ps that sign-off prints and on the same paths. The worst:

.. list-table::
   :header-rows: 1

   * - Item
     - before (``base-eco``)
     - after (``base-eco-parity``)
   * - setup, func SS (``l2_match_q[18]`` to ``reads_out_q[6]``)
     - +0.8 ps
     - +0.8 ps
   * - lane output setup, func SS
     - +2.8 ps
     - +2.8 ps
   * - hold, func, worst (FF)
     - +6.4 ps
     - +6.4 ps
   * - lane output hold, func SS (``lnk_d0[2]``)
     - +2.1 ps
     - +2.1 ps
   * - shift hold FF, shift output hold FF (``axi_rready``)
     - +6.4 ps, +14.7 ps
     - +6.4 ps, +14.7 ps

The changed paths end at the D pins of the three ``lnk_dN[5]`` launch flops.
One-corner OpenSTA probes, each built from the settings of sign-off's own
func timing session of that corner (its libraries, database, SPEF and
constraints), read them before and after (ps):

.. list-table::
   :header-rows: 1

   * - Launch flop D pin
     - setup SS before
     - setup SS after
     - hold FF before
     - hold FF after
   * - ``u_link.lnk_d0[5]``
     - +315.9
     - +316.4
     - +135.2
     - +135.1
   * - ``u_link.lnk_d1[5]``
     - +349.1
     - +350.9
     - +128.4
     - +128.5
   * - ``u_link.lnk_d2[5]``
     - +361.6
     - +366.3
     - +113.5
     - +113.5

The pins ``lnk_dN[5]`` themselves read the same before and after: hold +2.5,
+3.5 and +3.3 ps and setup +3.8, +3.3 and +3.2 ps at SS, hold +19.5, +20.4
and +19.6 ps and setup +7.9, +7.5 and +8.0 ps at FF.

The lanes' skew
---------------

``scripts/link_skew.py`` on the ECO's database, with the parasitics of its
own sign-off run (``build/views-parity/link_skew/link_skew.rpt``):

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

Below its header, which names the database and parasitics, the report is
line for line the report of release 1.3's database from the same build, so
the lanes keep their signed-off skew.

Sign-off runs of make signoff
-----------------------------

``signoff run signoff/wrp.toml -D variant=base-eco -j 13`` gave SIGNOFF PASS
(29 passed, rtl 7 of 7 in 1,619 s, record 17 of 17). ``signoff run
signoff/wrp_parity.toml -D variant=base-eco-parity -j 13``:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 261 s
   PASS  slack        48 of 48 items passed, 364 s
   PASS  frozen       10 of 10 items passed, 383 s
   PASS  clocks       19 of 19 items passed, 1330 s
   PASS  routing      5 of 5 items passed, 1385 s
   PASS  drc          3 of 3 items passed, 1503 s
   PASS  gatesim      24 of 24 items passed, 1610 s
   PASS  mutants      2 of 2 items passed, 1726 s
   PASS  rtl          7 of 7 items passed, 2174 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wrp-parity: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every other check passed as well (lock, size, placement, structure, design,
grid, coverage, crossings, macros, parasitics, electrical, corners, lvs,
constrained, exceptions, sdc, power, ir). Its figures against release 1.3's:
synthesized cells 78,481 against 78,408 (the patched RTL's own synthesis),
placed cells 85,955 against 85,952, cell area 13,053.2 against 13,052.9 um2,
power 158.370 against 158.364 mW, wire length 697,782 against 697,781 um.

Own scripts and views
---------------------

For both databases, in the same build. ``make signoff`` ended with exit 2,
because the clock tree script fails on the insertion for each:

.. code-block:: text

   base-eco:
   check_views: PASS, 0 problems in build/views
   link_skew: PASS, data minus lane clock -29.9 to +12.2 ps over SS and FF (window +-40)
   SCAN FLUSH PASS: 16 of 16 chains shift, 14384 of 14384 scan flops traced, 680 excepted D pins checked, 1244 cycles, 107 s
   XCHECK PASS: 13 of 13 control bits known from 0 core cycles after reset to the end of 500, 1 data outputs with unknown bits, 25 s
   clock_tree: FAIL, core_clk skew 78.9 ps, insertion 361.5 ps, lanes 394.8 to 396.3 ps, lane spread 1.6 ps, link lead 62.7 ps
   vt_share: PASS, SLVT 10738 of 85952 cells, 12.5% (limit 32%)
   utilization: PASS, 58.4% of 39509 um2 (target 56% +- 3)

   base-eco-parity:
   check_views: PASS, 0 problems in build/views-parity
   link_skew: PASS, data minus lane clock -29.9 to +12.2 ps over SS and FF (window +-40)
   SCAN FLUSH PASS: 16 of 16 chains shift, 14384 of 14384 scan flops traced, 680 excepted D pins checked, 1244 cycles, 91 s
   XCHECK PASS: 13 of 13 control bits known from 0 core cycles after reset to the end of 500, 1 data outputs with unknown bits, 21 s
   clock_tree: FAIL, core_clk skew 78.9 ps, insertion 361.5 ps, lanes 394.8 to 396.3 ps, lane spread 1.6 ps, link lead 62.7 ps
   vt_share: PASS, SLVT 10738 of 85955 cells, 12.5% (limit 32%)
   utilization: PASS, 58.4% of 39509 um2 (target 56% +- 3)

Against release 1.3's views from the same build, release 1.4's
(``build/views-parity``) have the same LEF; the same lines in both SDCs, in
another order among the macros' derate lines, which changes from one session
to the next; the timing models' area 0.264 um2 larger (22,688.463 against
22,688.199 um2) and the setup and hold of ``scan_in[9]`` 0.002 ps apart, with
every other arc the same; and the three NAND2x1 cells and their nets in the
netlist.

``scripts/power_corners.tcl`` on the ECO's database gave 56.336, 59.561 and
69.304 mW at SS, TT and FF, against 56.331, 59.555 and 69.296 mW for release
1.3's database.

The release runs
----------------

Both in the clone at 5e9d529 on the build folder, one after the other: the
first started as soon as ``make signoff`` had given the ECO's verdict, beside
the ECO's views and own scripts, and the second once ``make signoff`` had
ended.

``signoff run signoff/wrp.toml --release -j 14 --out build/signoff/wrp-release``
(00:25:55 to 01:03:23):

.. code-block:: text

   PASS  slack        48 of 48 items passed, 365 s
   PASS  routing      5 of 5 items passed, 1316 s
   PASS  clocks       19 of 19 items passed, 1556 s
   PASS  gatesim      24 of 24 items passed, 1557 s
   PASS  mutants      2 of 2 items passed, 1765 s
   PASS  rtl          7 of 7 items passed, 2236 s
           note: not a full proof: 60 of 47040 compare points rest on 20000 random cycles (u_filter_b.blend_sum[10], u_filter_b.blend_sum[11], u_filter_b.blend_sum[12] and 57 more)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/wrp_parity.toml --release -j 14 --out build/signoff/wrp-parity-release``
(01:03:23 to 01:36:51):

.. code-block:: text

   PASS  bench        18 of 18 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  slack        48 of 48 items passed, 269 s
   PASS  frozen       10 of 10 items passed, 340 s
   PASS  routing      5 of 5 items passed, 1042 s
   PASS  clocks       19 of 19 items passed, 1278 s
   PASS  gatesim      24 of 24 items passed, 1470 s
   PASS  mutants      2 of 2 items passed, 1621 s
   PASS  rtl          7 of 7 items passed, 1996 s
           note: not a full proof: 61 of 47040 compare points rest on 20000 random cycles (u_filter_b.blend_sum[10], u_filter_b.blend_sum[11], u_filter_b.blend_sum[12] and 58 more)
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wrp-parity: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every other check of both runs passed as well.

Not run
-------

``scripts/rtl_cosim.py`` was not run on release 1.4's netlist, which equals
parity_03's byte for byte, where it passed with the patched RTL. No
chip-level timing or IR analysis was run on the views.

The RTL freeze of releases 1.0 to 1.4
-------------------------------------

Up to release 1.4 the RTL was frozen at commit f4a66ff ("RTL: re-pipeline the
paths that missed at placement"): ``rtl/`` and ``design.json`` as they stood
there. Coverage at that freeze was 99.4% of lines and 98.8% of branches
(``signoff run --only coverage``). Two changes came after it, each with its
reason: the tag table finds its free entry a cycle ahead (d11ca4d, final_01's
setup report), and the scheduler launches nothing in the cycle that enable
falls (9ab9db9, a fault that a probe of the surviving mutants found; the
``late`` run covers it). Release 1.4 itself added odd lane parity by an ECO
on the final database (above); the RTL freeze that follows it, at e7158f8,
carries the parity in the RTL (runs/final_05.rst).
