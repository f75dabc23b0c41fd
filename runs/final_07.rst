final_07: the clock gates placed among their registers
======================================================

final_07 repairs final_06's routed database ``base`` again from its first ECO
round, with the ECO of commit 445fea4. The stages to the final database were
not run again: ``base`` is final_06's, built from an empty build folder at
dce7143 with the key 71d010036ef91042cd8c60be, and no file that the key reads
has changed since (``flow/eco.tcl`` and the Makefile are outside it). The
first round was timed with the parasitics that sign-off had extracted from
``base`` in final_06 (``build/signoff/wrp-pre-eco``), which ``make signoff``
would extract again from the same database; the rounds then ran as ``make
eco SIGNOFF_OUT=build/signoff/wrp-pre-eco ECO_CORES=14`` and ``make
eco-second THREADS=13 ECO_CORES=14``, from 02:10:18, in a clone at 445fea4.
At that commit ``eco-second`` went on to the sign-off run, which was
stopped as it started, so that the run could write the record
(``--record``) in a folder of its own.

What changed in the ECO
-----------------------

final_06's sign-off of ``base-eco-eco`` failed the port skew at SS:
``u_ofifo.pack_pixel[9]`` and two more of the output FIFO's scan-chain heads
at 365.6 ps, and ``u_xbar.g_color[1].data_word[198]`` at 361.4 ps, where the
command holds registers on port paths to 42.1 ps (5% of the period) from the
mean register clock, 311.1 ps. Each of them sat behind a BUFx8 that the first
round had put behind its clock gate for slew. A probe on ``base`` with the
same parasitics showed why the gates needed help at all: the output FIFO's
stage gate, an ICGx5 at (150.7, 50.2) fed by a leaf buffer 3 um away, drove
five registers at x = 74 um and seven at x = 227 um, with 97.4 ps of slew at
its own pin and 120.3 to 123.6 ps at its registers; the bank gate
``u_xbar.g_gate[1].u_gate.u_icg_split27`` at (172.7, 91.0) drove seven
registers at (148.7, 111) and five more spread to (196.8, 69.9), with up to
82.2 ps.

Commit 445fea4 changes three things:

- A clock gate whose registers read more than 72 ps at SS now moves to the
  centre of its registers, and where they lie in two clusters more than
  20 um apart, the second cluster gets a copy of the gate on the same clock,
  enable and scan-enable nets, as ``flow/clock_gate_split.tcl`` does before
  the tree. This adds no stage to the registers' clock; the BUFx8 added one.
  The legalization now also frees a cell of unchanged size that moved.
- Setup is repaired to 10 ps over zero instead of 5, because final_06's
  second round read +5.5 ps with estimates and -2.2 ps once its nets were
  routed and extracted.
- A routing attempt of the ECO stops after 20 router passes. In final_06
  every attempt that routed clean did so within 6 passes, and the blocked
  ones went through all 64 (about an hour each) with the same few
  violations from the fifth pass on.

Post-route ECO, round 1
-----------------------

.. code-block:: text

   ECO: slack before, worst over the slow and fast corners
   worst slack max -57.0
   worst slack min -5.5
   tns max -1467.0
   ECO: 5 sinks of clock gate u_ofifo.u_stage_gate.u_icg/GCLK, worst 120.7 ps at SS; gate moved to 74.7 56.5
   ECO: 7 sinks of clock gate u_ofifo.u_stage_gate.u_icg/GCLK, worst 123.6 ps at SS; copy u_ofifo.u_stage_gate.u_icg_eco1 to 226.5 48.0
   ECO: 9 sinks of clock gate u_xbar.g_gate[1].u_gate.u_icg_split27/GCLK, worst 82.2 ps at SS; gate moved to 151.0 107.3
   ECO: 3 sinks of clock gate u_xbar.g_gate[1].u_gate.u_icg_split27/GCLK, worst 72.8 ps at SS; copy u_xbar.g_gate\[1\].u_gate.u_icg_split27_eco1 to 194.5 69.9
   ECO: 2 clock gates over 72 ps at SS placed among their sinks, 2 copies added
   ECO: HB2xp67 ahead of u_regs.regs[219]$_SDFFE_PN0P_/SI (reg_clk tree)
   ECO: HB2xp67 ahead of u_fetch.u_treq_fifo.rd_data[33]$_DFFE_PP_/SI (fab_clk tree)
   ECO: 119 capture registers skewed
   ECO: slack after the clock edits, worst over the slow and fast corners
   worst slack max -36.0
   worst slack min -5.9
   tns max -396.4
   ECO: slack after, worst over the slow and fast corners
   worst slack max -0.5
   worst slack min -5.5
   tns max -0.5
   ECO: 358 instances new or changed, 237 swapped to another flavor in place and left wired, 0 removed, 27 more nets with changed pins, 358 nets rewired
   ECO: 700 nets listed for routing

The setup repair stopped at -0.5 ps estimated (3 endpoints, the worst
``u_sched.u_tags.reads_out_q[8]``), and hold repair left -5.5 ps at
``u_pose.partial[0][9]/SI``, a scan-chain head, in the flow's view. The first
routing attempt stopped at its 20th pass with 13 violations (1,105 after the
first pass, 13 from the sixth on) and released 9 held nets; the second routed
711 nets clean in 6 passes (1,150, 74, 21, 4, 4, 0), at 03:34.

Sign-off's parasitics of ``base-eco`` (``signoff run --only parasitics``,
418 s) timed the second round. The routed and extracted wires of the first
round had taken setup back to -29.0 ps (TNS -120.7 ps), against -30.1 ps in
final_06, with hold -4.2 ps in the flow's view.

Post-route ECO, round 2
-----------------------

.. code-block:: text

   ECO: 0 clock gates over 72 ps at SS placed among their sinks, 0 copies added
   ECO: 0 chain heads on the register port and fabric trees delayed
   ECO: 8 capture registers skewed
   worst slack max -21.2          (after the clock edits)
   worst slack max 3.2            (after the repair, estimated; u_blend.operand_a[16])
   worst slack min -4.2
   ECO: 47 instances new or changed, 91 swapped to another flavor in place and left wired, 0 removed, 25 more nets with changed pins, 76 nets rewired
   ECO: 117 nets listed for routing

The repair did not reach the 10 ps margin: it stopped at +3.2 ps. The skew
step left the tag table's read counters to it (``reads_out_q[8]`` at -21.2 ps,
clock at 360.2 ps, 12 ps before the latest register clock). The first routing
attempt stopped at its 20th pass with one violation (165, 17, 12, then 1)
and released 2 held nets; the second routed 119 nets clean in 4 passes
(225, 15, 12, 0). The 20-pass stop saved about 45 minutes in each round.

The sign-off of ``base-eco-eco``
--------------------------------

``signoff run signoff/wrp.toml --record -j 13 -D variant=base-eco-eco``
(folder ``build/signoff/wrp-record``, from 04:51) was stopped at 05:46,
once the third round had its database. Every check but ``rtl`` and
``record`` had reported:

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 474 s
           fail setup/func/SS: -0.014085 ns (at least 0), u_sched.u_tags.l2_match_q[15]$_DFF_P_/QN to u_sched.u_tags.reads_out_q[8]$_SDFF_PP0_/D; 7 of 31454 endpoints miss, by 0.0357 ns in all
   PASS  clocks       19 of 19 items passed, 2819 s
           note: 21 listed registers are not held to the mean arrival
   PASS  lock, size, placement, structure, design, grid, bench 18 of 18, equiv, crossings, coverage,
         macros, electrical, parasitics, corners, lvs, power, routing, gatesim, ir, drc,
         constrained, exceptions, sdc, mutants

The clocks check passes: the gates placed among their registers meet the
port skew, which final_06's BUFx8 split failed, and the clock slew.
The routed wires of the second round took 17.3 ps back from its estimate
(+3.2 to -14.1 ps). Six of the seven misses start at
``u_sched.u_tags.l2_match_q[15]`` and end at the tag table's read counters
and request bits (``reads_out_q[8]`` -14.1, ``requested_q[67]`` -6.0,
``requested_q[49]`` -5.1, ``reads_out_q[6]`` -4.6, ``requested_q[1]`` -4.0,
``requested_q[325]`` -1.6 ps); the seventh is ``filled_q[172]`` at -0.3 ps.
Hold met in every mode and corner (the slack check's only failing item is
setup at SS in ``func``).

Post-route ECO, round 3
-----------------------

The third round (commit be62153 makes it part of ``make signoff``) was timed
with the parasitics of that run, ``make eco FLOW_VARIANT=base-eco-eco
SIGNOFF_OUT=build/signoff/wrp-record ECO_CORES=14``, from 05:08:49:

.. code-block:: text

   worst slack max -14.1          (before; TNS -35.7)
   ECO: BUFx2 ahead of u_sched.u_tags.requested_q[325]$_SDFFE_PP0P_/CLK: setup -1.6 to 19.5 ps, launch side 31.1 to 7.1 ps
   ECO: BUFx2 ahead of u_sched.u_tags.filled_q[172]$_SDFFE_PP0P_/CLK: setup -0.3 to 21.4 ps, launch side 57.3 to 32.5 ps
   ECO: 2 capture registers skewed
   worst slack max 3.4            (after the repair, estimated; u_blend.operand_a[16])
   worst slack min -4.2
   ECO: 4 instances new or changed, 97 swapped to another flavor in place and left wired, 0 removed, 12 more nets with changed pins, 16 nets rewired
   ECO: 20 nets listed for routing

Most of this round's repair is flavor swaps, which keep every wire, so its
estimate rests on 16 rewired nets. The first routing attempt stopped at its
20th pass with one violation (50, 4, 3, then 1) and released one held net;
the second routed 21 nets clean in 4 passes (57, 3, 2, 0).

The sign-off of ``base-eco-eco-eco``
------------------------------------

``signoff run signoff/wrp.toml --record -j 13 -D variant=base-eco-eco-eco``
(folder ``build/signoff/wrp``, from 05:46:29, with the views and the own
scripts beside it at ``nice 19`` from 05:53, and a probe of 7 minutes from 06:03):

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 396 s
           fail setup/func/SS: -0.015662 ns (at least 0), u_sched.u_tags.l2_match_q[15]$_DFF_P_/QN to u_sched.u_tags.reads_out_q[8]$_SDFF_PP0_/D; 6 of 31454 endpoints miss, by 0.03007 ns in all
   PASS  rtl          7 of 7 items passed, 3234 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL wrp (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_band_cycles=35137 synth_cells=78524 cell_area_um2=13029 wire_length_um=6.9976e+05
            power_mw=158.45 setup_slack_ns=-0.015662 hold_slack_ns=0.001969

Every other check passed: bench 18 of 18, gatesim 24 of 24, equiv, mutants,
coverage, electrical, corners, clocks 19 of 19 (port skew and clock slew),
lvs, drc, routing, ir, power, constrained, exceptions and sdc. The run ended
at 06:40:38. The ``runs/signoff.csv`` that ``--record`` wrote in the build
clone was not committed, because it holds the figures of a failing run; the
committed file keeps release 1.4's.

The third round made setup worse, from -14.1 to -15.7 ps, though its
estimate read +3.4 ps. The worst path now runs through another branch of the
same cone: ``l2_match_q[15]`` to ``_074430_`` (NOR2x2) to ``_081465_``
(AO33x2, 80.6 ps) and ``_081466_`` (OR4x2, 89.4 ps), and joins the second
round's worst branch (through ``_076204_``) at ``_111911_``. Its data
arrival is 1,133.0 ps, against 1,131.4 ps for the old branch before the
round. A probe on ``base-eco-eco-eco`` in a flow session with the
constraints of the routed database and sign-off's parasitics read the same
-15.66 ps on that path.

The netlists of the two databases show where the estimate went wrong. Apart
from flavor swaps, the round changed only these cells: the two skew buffers,
two hold buffers on scan inputs, and the inputs of six gates, swapped in
pairs by the repair (``_076204_`` A2/A3, ``_076205_`` A/C, ``_076244_``
A1/A2, ``_081465_`` B2/B3, ``_081466_`` A/B, ``_081482_`` A/B), every one
of them on one of the two branches. The repair's table reads -14.085 ps at
iteration 0 and +0.966 ps at iteration 8, after one resize and those six pin
swaps. Each swap moves two nets to other pins, so both are rewired and timed
with estimates until they are routed. Routed and extracted, they gave the
gain back and more. The earlier rounds swapped pins too (on 14 instances in
the first, 13 in the second, beside 15 and 2 upsized cells and 241 and 98
flavor swaps), and their estimates missed by 28.5 and 17.3 ps, but which of
their moves lost the time was not traced.

The own scripts and the views
-----------------------------

``make own-checks FLOW_VARIANT=base-eco-eco-eco`` and ``make views`` ran
beside the sign-off command at ``nice 19``. The power script ran before
sign-off had written its workload activity and stopped on the missing file,
so its three corners were run again once the file was there.

.. code-block:: text

   SCAN FLUSH PASS: 16 of 16 chains shift, 14408 of 14408 scan flops traced, 680 excepted D pins checked, 1244 cycles, 241 s
   XCHECK PASS: 13 of 13 control bits known from 0 core cycles after reset to the end of 500, 1 data outputs with unknown bits, 31 s
   clock_tree: FAIL, core_clk skew 74.8 ps, insertion 372.9 ps, lanes 394.9 to 396.5 ps, lane spread 1.7 ps, link lead 72.1 ps
   vt_share: PASS, SLVT 10572 of 85569 cells, 12.4% (limit 32%)
   utilization: PASS, 58.4% of 39509 um2 (target 56% +- 3)
   power (TT): block 59.638 mW, clock network 13.650 mW (SS 56.369, FF 69.370 mW)
   check_views: PASS, 0 problems in build/views
   link_skew: PASS, data minus lane clock -30.0 to +12.9 ps over SS and FF (window +-40)

The ``core_clk`` insertion (372.9 ps against 350 ps) is the pending
``clock_tree`` row, where release 1.4 read 361.5 ps. Which of this
database's changes added the difference was not traced.

What is open
------------

``base-eco-eco-eco`` is not signed off: setup misses by 15.7 ps at SS in
``func`` on six endpoints. The next attempt is a fourth ECO round on it whose
setup repair skips pin swaps (``SKIP_PIN_SWAP`` for ``repair_timing``), so
that the gain it reads rests on flavor swaps, which keep every wire, and on
resizing. This has not been run. Whether the estimate for a rewired net, or
the swap itself, lost the time in the third round was not separated.

.. image:: final_07.png

The picture is variant ``base-eco-eco-eco``'s ``6_final.def`` drawn by
``flow/layout_image.py``. It is byte for byte ``runs/final_06.png``, because
the ECO's cells do not show at its scale.
