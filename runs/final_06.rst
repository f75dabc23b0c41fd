final_06: the repaired RTL's layout built again
===============================================

final_06 builds final_05's database again, after final_05's build folder was
lost. It is one ``make signoff THREADS=13 ECO_CORES=14`` from an empty build
folder in a fresh clone of dce7143, started at 17:32:21. dce7143 has the RTL
frozen at e7158f8 and final_05's flow, constraints and configurations; its
Makefile runs two post-route ECO rounds, and its ``flow/eco.tcl`` has the two
steps that final_05's second round added (chain heads on the ``fab_clk`` tree
and the split of clock gate nets for slew). The key of the stages to the
final database, ``make flow-key``, is final_05's,
71d010036ef91042cd8c60be.

The stages to the final database
--------------------------------

Every stage ran; none was reused. Beside it the machine ran only the landing
check (``bash .ci/run`` on a clean clone, to 18:29, CI EXIT 0) and the
drawing of a picture.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 6 min (to 17:38:28)
     - 78,544 cells, 20,527 um2 with the macros
   * - floorplan to detailed placement
     - 28 min (to 18:06:28)
     - 
   * - clock tree, with setup and hold repair
     - 59 min (to 19:05:58)
     - setup -78.9 ps over 729 endpoints before repair
       (``u_sched.u_tags.reads_out_q[8]``), +0.15 ps after it (547 cells
       resized, 15 buffers, 2,384 s); hold repair (615 s) stopped at its
       2,500-iteration cap with 2,463 buffers and -48.2 ps left at
       ``u_sched.u_timing.step_q[0]/SI``
   * - global routing, with setup and hold repair
     - 21 min (to 19:26:55)
     - no overflow, 868,011 um of wire; after repair setup -58.29 ps (TNS
       -1,395.58 ps) and hold +5.28 ps, with global-route parasitics
   * - detailed routing
     - 86 min (to 20:53:04; 85 min in the router, 38.6 GB peak)
     - 0 violations: 21,412 after the first pass, then 2,017, 1,049, 21, 4,
       4 and 0
   * - final stage (fill, report, GDS)
     - about 20 min
     - the flow's own IR report reads 2.80% worst drop on VDD and VSS
       (17.7 and 17.6 mV)

Every figure of the table that final_05's record gives is the same here, but
for the router's passes (final_05's record lists one pass at 4 violations,
this build had two), and the picture drawn from variant ``base``'s
``6_final.def`` by ``flow/layout_image.py`` is byte for byte
``runs/final_05.png``. Nothing else of final_05's database is left to
compare, so the two are taken to be the same database only as far as these
figures go.

Post-route ECO, round 1
-----------------------

Sign-off's parasitics of ``base`` (``signoff run --only parasitics``, 258 s)
timed the repair. ``flow/eco.tcl``:

.. code-block:: text

   ECO: slack before, worst over the slow and fast corners
   worst slack max -57.0
   worst slack min -5.5
   tns max -1467.0
   ECO: 5 sinks of clock gate u_ofifo.u_stage_gate.u_icg/GCLK, worst 120.7 ps at SS; BUFx8 at 74.7 56.5
   ECO: 7 sinks of clock gate u_ofifo.u_stage_gate.u_icg/GCLK, worst 118.8 ps at SS; BUFx8 at 226.5 48.0
   ECO: 9 sinks of clock gate u_xbar.g_gate[1].u_gate.u_icg_split27/GCLK, worst 82.2 ps at SS; BUFx8 at 151.0 107.3
   ECO: 3 clock gate leaves split for slew
   ECO: HB2xp67 ahead of u_regs.regs[219]$_SDFFE_PN0P_/SI (reg_clk tree)
   ECO: HB2xp67 ahead of u_fetch.u_treq_fifo.rd_data[33]$_DFFE_PP_/SI (fab_clk tree)
   ECO: 120 capture registers skewed
   ECO: slack after the clock edits, worst over the slow and fast corners
   worst slack max -36.0
   worst slack min -5.5
   tns max -380.2
   ECO: slack after, worst over the slow and fast corners
   worst slack max -0.2
   worst slack min -5.5
   tns max -0.2
   ECO: 352 instances new or changed, 97 swapped to another flavor in place and left wired, 0 removed, 18 more nets with changed pins, 337 nets rewired
   ECO: 86626 nets held (1733022 shapes), 680 to route, 175 single-pin nets

The split of the clock gate nets and the chain head on the ``fab_clk`` tree
mend two of the failures of final_05's ``base-eco`` sign-off (clock slew at
the output FIFO's gate, shift hold at ``rd_data[33]/SI``). The slack figures
are the flow's estimate for the changed nets; final_05 showed that the routed
wires of a first round take about 25 ps back, which the second round is for.

The first routing attempt ended with 6 violations on held nets after all its
passes, and the second, with those nets released, routed 691 nets clean.

Sign-off's parasitics of ``base-eco`` (400 s) gave the second round its
timing. There the routed wires had taken setup back to -30.1 ps (TNS
-125.0 ps), with hold -3.8 ps in the flow's view.

Post-route ECO, round 2
-----------------------

.. code-block:: text

   ECO: 0 clock gate leaves split for slew
   ECO: 0 chain heads on the register port and fabric trees delayed
   ECO: 13 capture registers skewed
   worst slack max -9.1          (after the clock edits)
   worst slack max 5.5           (after the repair, estimated)
   worst slack min -3.8
   ECO: 29 instances new or changed, 88 swapped to another flavor in place and left wired, 0 removed, 2 more nets with changed pins, 30 nets rewired

The first routing attempt ended with 2 violations on held nets, and the
second routed 62 nets clean. Sign-off's parasitics of ``base-eco-eco``
(484 s) came next, then the whole sign-off command on ``base-eco-eco``
(``-j 13``, nothing else running).

The sign-off of ``base-eco-eco``, as far as it ran
--------------------------------------------------

The session ended while the command was still running (``rtl``, ``record``
and the checks after them had not reported), so there is no verdict. Of the
checks that had reported, 44 minutes in, every one passed but two:

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 505 s
           fail setup/func/SS: -0.002243 ns (at least 0), u_sched.u_tags.l2_match_q[15]$_DFF_P_/QN to u_sched.u_tags.reads_out_q[8]$_SDFF_PP0_/D; 1 of 31452 endpoints miss, by 0.002243 ns in all
   FAIL  clocks       18 of 19 items passed, 2519 s
           fail port_skew/func/SS/core_clk: 0.054512 ns (at most 0.042085), u_ofifo.pack_pixel[9]$_DFFE_PP_/CLK at 0.3656, mean 0.3111; 4 of 13 port registers over
   PASS  electrical 13 of 13, corners 11 of 11, macros 15 of 15, lvs 7 of 7, power 6 of 6,
         ir 2 of 2, routing 5 of 5, drc 3 of 3, constrained 19 of 19, exceptions 3 of 3,
         sdc 25 of 25, mutants 2 of 2, gatesim 24 of 24

Hold met in every mode and corner, and clock slew met: the gate split mended
final_05's slew failure and the ``fab_clk`` chain head its shift hold. The
split put a BUFx8 between the output FIFO's stage gate and its registers,
and four of the 13 registers that the command holds to the mean arrival of
the port registers now arrive up to 54.5 ps off it (limit 42.1 ps). Setup
misses by 2.2 ps at the one endpoint that every round has ended at, the tag
table's read counter, whose clock is already near the latest sink's, so the
ECO does not skew it.

What is open
------------

The database ``base-eco-eco`` is not signed off. The next steps are a third
ECO round, or a change to the gate split, that keeps the output FIFO's port
registers within the port skew limit (for example a buffer on each group of
the split that gives every group the same delay, or the split left to gates
whose registers the command does not hold to the port mean), and 2.2 ps of
setup at ``reads_out_q[8]``; then the whole sign-off again, the views and the
own scripts.

.. image:: final_06.png

The picture is variant ``base``'s ``6_final.def`` drawn by
``flow/layout_image.py``, the same bytes as ``runs/final_05.png``.
