final_05: the repaired RTL through the flow
===========================================

final_05 is the first layout run of the RTL frozen at e7158f8, which mends six
faults of release 1.4's RTL against the interface and carries odd lane parity
in ``rtl/wrp_link.sv``. It is one ``make signoff THREADS=13 ECO_CORES=14``
from an empty build folder in a fresh clone of e7158f8, started at 17:45:38.
The clone was moved to 66d3c2f at 19:13, during the clock tree stage. The two
commits have the same RTL, ``design.json``, flow, constraints, configurations
and Makefile, and differ in the bench (the tests of two of the mends and the
new offset of the ``late`` run's stop sweep), in documents and in
``tb/README.rst``.

The faults and their mends
--------------------------

Release 1.4's RTL broke six rules of the interface and the requirements on
legal input. Each mend has a test inside an existing bench run, which fails on
release 1.4's RTL (``rtl/`` at 504b985, release 1.4's function with parity in
the RTL) and passes on the RTL of e7158f8, with the bench of 66d3c2f. Each
failing run was made with the new bench around the old RTL, in a scratch copy
outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Fault
     - Cause and mend
     - Test
     - Release 1.4 RTL, then e7158f8
   * - H_ACTIVE 2232: the last cell read a vertex that the blend never wrote
     - ``wrp_blend`` wrote vertices 0 to 30 of a row, and cell 30 uses
       vertex 31. The blend now writes all 32.
     - ``mesh``: one 2232-pixel band (H_TOTAL 2300, LEAD 4000, plain mesh,
       4-cycle fabric), exact, LATE_COUNT unchanged, every tile read one that
       its pixels use, FETCH_BEATS equal to the reads seen
     - black from pixel 2152, 230 reads not needed, LATE_COUNT 1; then exact,
       16,780 reads, all needed
   * - The mesh blend waited for its half of the band mesh before it read
       the pose and the meshes
     - ``blend_issue`` waited for the half's release, and at LEAD near one
       band's scan time the release comes about 1,200 cycles before the next
       warp start, less than the blend's 1,920 cycles of vertex work. Each of
       the four band tags now has its own 32 words of the band mesh memory
       (tag bit 0 the macro, bit 1 the lower or upper words). The blend,
       its pose and its reads start at the warp start, and only its first
       write waits for the band four before to release its part.
     - ``stalls``: three bands of 297-cycle lines at LEAD 9027 and at 9503;
       ``pose``: 72-pixel bands with LEAD 4000 and a new sample 300 cycles
       after each warp start, which no band may use
     - band 2 black at both LEADs, and one band used the late sample; then
       every band exact and each band used the sample before its blend
       start
   * - LATENCY above 15 when the second span's tiles came late
     - The first coordinate waited only for the reads up to the end of the
       first span's lookups, and pixel 8's miss stalled the first word's
       write. It now waits for those of the second span (or the only span).
     - ``stalls``: four bands of a 3 x 2 grid (H_TOTAL 279, LEAD 1468) with
       ID 0 and ID 1 beats alternating, LATENCY 15 after every exact band
     - 41 on all four bands; then 15
   * - Status registers read 0 in the first reg_clk cycles after a reg reset
     - ``wrp_regs`` acknowledged a status read at once from a snapshot that
       the reg reset had cleared. A status read after a reg reset now waits
       for a snapshot taken after it (acknowledged at most 11 reg_clk cycles
       after the release).
     - ``reset_reg``: twelve 100 ns reg resets, each followed by one read of
       STATUS, LATE_COUNT, BAND_CYCLES or FETCH_BEATS 0, 2 or 4 cycles after
       the release, equal to the value before
     - all twelve read 0; then all equal
   * - FETCH_BEATS of the band after a stop or a late band also counted the
       band cut short
     - The count was cleared only by ``walk_abort`` or ``band_walked``, and a
       stop or abandon that drops the band's last lookup gives neither. The
       count now starts again when its band is abandoned (every band is at a
       stop) or when another band's beats arrive.
     - ``late``: two bands of lines 24 texel rows apart, three stops 1,593
       to 1,609 cycles before band 1 ends and a fabric pause that makes
       band 1 late, each followed by a band whose FETCH_BEATS must equal the
       reads seen
     - 3,043, 3,043, 3,039 and 3,035 against 1,523; then 1,523
   * - A pose sample offered as core_rst_n fell was accepted and then lost
     - ``pose_ready`` saw the core reset through two synchronizers, 3 or 4
       fab_clk edges late. A second ``wrp_reset_sync`` of ``core_rst_n`` on
       fab_clk now gates ``pose_ready`` from the fall of the reset.
     - ``reset_core``: four 100 ns core resets 0.1 to 1.0 ns after the edge
       at which a new sample is offered; the bench's pose source also fails a
       run in which ``pose_ready`` is high at an edge after either reset
       falls
     - four samples taken in reset and lost; then none taken

The fault 5 test rests on timing windows of about 20 core cycles that were
found with a probe bound into the RTL outside the bench, which is not kept.
A change of the walker, the tag table or the output FIFO's timing can move
them, and the test would then pass on a faulty RTL. The stop sweep of
``late`` now searches for the LATENCY boundary 196 cycles after the warp
start (165 before), and the pixel stream's start window was not found again
with a probe.

Bench, coverage and mutants
---------------------------

``signoff run signoff/wrp.toml --only lock,design,bench,mutants,coverage -j 8``
on the RTL of e7158f8 with the bench of 60bfe16:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 118 s
           note: the runs took 91 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 127 s
   PASS  mutants      2 of 2 items passed, 617 s
   figures: bench_band_cycles=35137

Coverage is 99.6% of lines (2,495 of 2,504) and 99.4% of branches (934 of
940). The mutant check caught 29 of 30 mutants and 16 of 20 in control logic,
with one more proved equivalent. Of the five survivors, three are the ones
that the bench notes already argued (now 22, 104 and 108), and 92 is the
former 93 under a new number. Mutant 96 is new: it treats every register read
as a status read, which after a register reset delays the acknowledge of
another register's read within the 16 cycles that the interface allows, so no
rule at the ports tells it apart (tb/README.rst, Surviving mutants). The bench
runs take 91 s in all on a loaded machine (65 s before the new tests), over
the 40 s that the sign-off command advises, so the gate-level and mutant
checks take longer.

``bash .ci/run`` on a clean clone of dd47454 with an empty HOME passed
(CI EXIT 0, 44 minutes beside the layout run).

The round-trip probe of the specification (Tolerated fabric round trip), a
bench outside the repository, kept both bands of the steepest allowed mesh at
a fabric latency of 170 fab cycles at 64 entries and 118 at 32, and a band
went late at 171 and 119, the figures of release 1.4's RTL. Its blends wrote
their last band mesh word 2,999 to 4,005 core cycles after they started. The
specification gives the same limits as round trips, 171 and 119 fab cycles
kept and 172 and 120 late: release 1.4's probe gave them in those terms, and
the probe of e7158f8 counts its latency one cycle short of the round trip.
That convention is inferred from both probes giving release 1.4's figures;
the probe of e7158f8 is not kept, so it was not read again. The specification's requirement (150 and 105 fab cycles,
12% under the limit) rests on these figures, and no run of the testbench
checks them.

The flow
--------

Every stage ran from synthesis. Figures at SS 0.63 V 100 C in func:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 10 min
     - 78,544 cells, 20,527 um2 with the macros (78,481 for release 1.4's
       patched RTL)
   * - floorplan to detailed placement
     - 32 min
     - core clocks met with ideal clocks and placement parasitics (worst
       slack 0.0 ps without the lane clocks); the lane clocks read -122.7 ps
       before their tree, as in every run (place_02)
   * - clock tree, with setup and hold repair
     - 73 min
     - setup before repair -78.9 ps over 729 endpoints
       (``u_sched.u_tags.reads_out_q[8]``), after it +0.2 ps; setup repair
       took 50 minutes. Hold repair stopped at its 2,500-iteration cap with
       2,463 buffers and -48.2 ps left at one scan input
       (``u_sched.u_timing.step_q[0]/SI``)
   * - global routing, with setup and hold repair
     - 21 min
     - no overflow, 868 mm of wire; after repair setup -58.3 ps over 149
       endpoints (TNS -1,396 ps) and hold +5.3 ps, with global-route
       parasitics
   * - detailed routing
     - 106 min (97 in the router)
     - 0 violations: 21,412 after the first pass, then 2,017, 1,049, 21, 4
       and 0. Release 1.4's build routed in 37 minutes
   * - final stage (fill, report, GDS)
     - about 20 min
     - the flow's own IR report reads 2.80% worst drop (17.7 mV), against 3%

.. image:: final_05.png

The picture, drawn from ``6_final.def`` of variant ``base``, shows the same
floorplan as release 1.4: the cache banks along the north edge, the basis and
band-mesh memories and the output FIFO along the south and east edges, the
filters' registers under their banks and the link beside its pins.

The first session's stop
------------------------

The build was stopped with its first session, after the final stage of
variant ``base`` had written its database and stage key, during sign-off's
parasitics run. Setup after global routing (-58.3 ps with global-route
parasitics) was worse than release 1.4's -28.7 ps before its post-route ECO,
and the worst paths ended at the tag table's read counter
``u_sched.u_tags.reads_out_q``, the group that release 1.3's ECO mended with
useful skew on 43 tag-table registers. Detailed routing took 97 minutes,
against 37 in release 1.4's build.

ECO round 1 and the sign-off of ``base-eco``
---------------------------------------------

In the next session ``make signoff THREADS=13 ECO_CORES=14``, with the one
ECO round of the Makefile and ``flow/eco.tcl`` of ab95a8b, ran in the same
build folder. The key of the stages to the final database was unchanged
(71d010036ef91042cd8c60be), so they were reused.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Figures
   * - sign-off's parasitics of ``base``
     - 4 min
     - 
   * - ECO repair (``flow/eco.tcl``), timed with those parasitics
     - 15 min
     - setup -57.0 ps (TNS -1,467 ps); -36.0 ps after 97 capture registers
       were clocked later through a BUFx2 (25 left to the repair); -0.2 ps
       estimated after the repair: 112 cells resized (100 of them flavor
       swaps), 4 buffers, 9 pin swaps and 67 hold buffers; hold -5.5 ps
       left at ``u_pose.partial[0][9]/SI`` in the flow's view; 347
       instances changed and 669 nets to route
   * - ECO routing
     - 80 min
     - the first attempt (59 min) blocked by 11 held nets with 6
       violations, the second clean (21 min)
   * - final stage and GDS
     - 9 min
     - 

The sign-off command on ``base-eco`` (``-j 13``, 75 minutes beside the
probes below) gave SIGNOFF FAIL, 25 checks passed and four failed:

- slack: setup in func at SS -25.8 ps, ``u_sched.u_tags.reads_out_q[8]``
  from ``l2_match_q[15]``, 14 endpoints, TNS -113 ps: the routed wires of
  the changed nets took back 25 ps that the repair's estimate had not seen.
  Hold in shift -23.4, -7.9 and -1.7 ps at SS, TT and FF, ``scan_in[11]`` to
  ``u_fetch.u_treq_fifo.rd_data[33]/SI``, the head of a chain on the
  ``fab_clk`` tree, which the ECO's chain-head delays then covered only on
  the ``reg_clk`` tree.
- clocks: clock slew 101.57 ps at TT against 60 ps on the net of the output
  FIFO's stage clock gate, whose 12 sinks lie in two clusters 150 um apart
  (195 um of wire). A probe of every clock gate's net read 65.4 ps at TT and
  82.5 ps at SS on the 7 sinks of ``u_xbar.g_gate[1].u_gate.u_icg_split27``,
  and at most 52.4 ps at TT on every other one.
- rtl: 3 of 6 items failed (``pose_ready``, 3,017 registers, 32 macro
  inputs) in a 75-minute run beside the second ECO round and the probes.
  The same check alone, ``signoff run --only rtl -D variant=base-eco``,
  passed 7 of 7 in 1,417 s, and ``scripts/rtl_cosim.py`` on ``base-eco``'s
  ``6_final.v`` gave RTL COSIM PASS (16,703 core cycles, no mismatch,
  651 s).
- record: the figures differ from release 1.4's in ``runs/signoff.csv``,
  which a new database must move.

Among the figures of the passing checks: mutants 29 of 30 (16 of 20 in
control logic), coverage 99.64% of lines and 99.36% of branches, 78,524
synthesized cells, die 255.744 x 161.46 um, utilization 58.36%, power
158.4 mW, static IR drop 2.60%, no DRC violation, and the command's clock
skew figure 117.4 ps.

ECO round 2
-----------

``flow/eco.tcl`` gained two steps (commit dce7143): chain heads on the
``fab_clk`` tree get a delay cell like those on the ``reg_clk`` tree, and a
clock gate's net with a sink over 72 ps at SS is cut at its widest gap, with
a BUFx8 at the centre of each group that has such a sink. A second round
(``make eco FLOW_VARIANT=base-eco``) on ``base-eco``, timed with the
parasitics that its sign-off run had extracted, split the output FIFO
gate's net into 5 and 7 sinks (buffers at 74.7, 56.5 and 226.5, 48.0 um) and
``u_icg_split27``'s into one group of 9 (151.0, 107.3 um), put an HB2xp67
ahead of ``rd_data[33]/SI``, and clocked 7 more capture registers later.
Four (``reads_out_q[8]``, ``[6]``, ``[7]`` and ``[5]``) were left to the
repair because their clock already came near the latest sink's, which the
gate buffers had moved from 372.2 to 379.8 ps. After the repair setup read
+4.5 ps and hold -4.1 ps (``u_pose.partial[0][9]/SI``, the flow's view),
with 95 nets to route; the first routing attempt was blocked by one
violation, and the second routed 97 nets clean. The final stage had written
``6_final.odb``, its DEF, netlist and SPEF, and was merging the GDS when the
session ended.

What is open
------------

The build folder did not survive into the next session, so the sign-off
command never ran on ``base-eco-eco``, and this database is not signed off.
final_06 builds it again from an empty build folder.
