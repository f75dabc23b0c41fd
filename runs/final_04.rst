final_04: fourth full pass, the trimmed core_clk tree
=====================================================

final_03's placement (``3_place.odb``, unchanged: no flow change acts before
the tree step) was carried through the tree step with the flow at commit
1e7a3a4, which adds the tree trim and the delayed link leaf (runs/cts_09), and
the flow's ``do-cts`` (eight threads), ``do-5_1_grt`` (ten) and
``do-5_2_route``.

Tree step
---------

20.8 minutes. The trim reported:

.. code-block:: text

   Clock tree trim: 596 gates drive their registers, 1788 gate buffers, 40 delay buffers and 816 dummy loads removed
   Clock tree trim: 9 level buffers removed
   Clock tree trim: 9 leaf buffers upsized
   Clock tree trim: SRAM clock buffers fed from 4 buffers of their own

The first attempt stopped with SIGSEGV in ``repair_design`` after the trim,
which had destroyed the removed cells in the tree step's own session: the
resizer's list of drivers still held their pins. The trim now only
disconnects them, and the step before global routing
(``flow/global_route_pre.tcl``) removes them with their empty nets (2,624
cells and 1,837 nets).

Setup repair took core_clk from -166.7 ps to +0.05 ps, and hold repair from
-155.7 ps (2,758 endpoints, TNS -25.7 ns) to -57.4 ps on one scan input
(``u_sched.u_timing.multiplicand_q[8]``, TNS -0.43 ns). The tree, read by
``scripts/clock_tree.py --estimate`` on ``4_cts.odb``:

.. code-block:: text

   core_clk skew, late side                         70.5       80   pass
   core_clk skew, early side                        57.0       80   pass
   core_clk insertion (latest sink, late)          341.9      350   pass
   lnk_clk0 insertion (late, either edge)          397.9      420   pass
   lnk_clk1 insertion (late, either edge)          396.7      420   pass
   lnk_clk2 insertion (late, either edge)          397.9      420   pass
   lane clocks against each other                    1.2      150   pass
   link leaf lead on the mean register arrival      41.0   20-100  pass

Global routing and the stalled detailed route
---------------------------------------------

The first global route (ten threads) had no overflow, 866 mm, and its repair
left setup at -29.9 ps (47 endpoints, TNS -1.2 ns) and hold at +6.3 ps.
Detailed routing (ten threads) then went 29,215, 3,483, 2,483, 128, 25, 16, 15
and 15 violations in its first eight passes (2 hours 42 minutes, 35 GB), every
one left a metal spacing violation between a clock gate's net and a register
it clocks. The tree builder gives its inner nets a non-default rule of double
spacing (``CTS_NDR_200``). In final_03 no net with that rule reached a
register, and after the trim the 596 gate nets did. The route was stopped in
its ninth pass.

The step before global routing now takes the rule off every clock net that
reaches a register (596 nets). The second global route from the same tree
database (ten threads): no overflow, 863 mm, setup after repair -25.0 ps (57
endpoints, TNS -0.90 ns, worst ``u_sched.u_tags.reads_out_q[8]``), hold +7.9
ps with 327 delay cells.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              339488        167612           49.37%             0 /  0 /  0
   M3              720284        305031           42.35%             0 /  0 /  0
   M4              747950        296744           39.67%             0 /  0 /  0
   M5             1026488        187497           18.27%             0 /  0 /  0
   M6              767714        236126           30.76%             0 /  0 /  0
   M7              777402         19178            2.47%             0 /  0 /  0

``scripts/utilization.py`` on ``5_1_grt.odb``: 58.4% (final_03's: 59.6%), and
``scripts/vt_share.py``: SLVT 12.4% of 85,756 cells.

Detailed routing and the final
------------------------------

The second detailed route (``do-5_2_route``, fourteen threads, unbounded, with
antenna repair) went 20,996, 1,960, 1,068, 16, 2, 2 and 0 violations in seven
passes, 47.6 minutes and 39 GB at its peak, and found no antenna violation.
Fill, the final report with OpenRCX extraction and the GDS took 6 minutes
(``do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds``, fourteen
threads). The picture is ``6_final.def`` drawn by ``flow/layout_image.py``:

.. image:: final_04.png

Own scripts
-----------

``make own-checks FLOW_VARIANT=f4`` on ``6_final.odb`` and the flow's SPEF:

.. code-block:: text

   SCAN FLUSH PASS: 16 of 16 chains shift, 14384 of 14384 scan flops traced, 680 excepted D pins checked, 1244 cycles, 115 s
   XCHECK PASS: 13 of 13 control bits known from 0 core cycles after reset to the end of 500, 1 data outputs with unknown bits, 25 s
   clock_tree: FAIL, core_clk skew 94.2 ps, insertion 372.1 ps, lanes 385.2 to 386.8 ps, lane spread 1.6 ps, link lead 55.5 ps
   vt_share: PASS, SLVT 10630 of 85756 cells, 12.4% (limit 32%)
   utilization: PASS, 58.4% of 39509 um2 (target 56% +- 3)

The clock tree, extracted, at SS (``build/signoff-own/clock_tree.rpt``):

.. code-block:: text

   group              pins  early min  early max   late min   late max
   registers         11954      256.9      322.2      296.1      372.1
   SRAM clocks          22      245.4      285.2      277.9      324.7
   link leaf            21      224.6      225.4      260.8      261.9
   Mean register arrival 317.0 ps (late); link leaf spread 1.1 ps.

Against final_03 (127.3 ps and 437.4 ps) the skew fell by 33 ps and the
insertion by 65 ps, but the routed tree is 24 to 30 ps slower than its
placement estimate (70.5 ps and 341.9 ps), where final_03's was 9 ps faster.
The latest registers are the tag entries' near the middle of the die
(``u_sched.u_tags.g_entry[2]``, 372.1 ps, 357 to 360 ps in the trial), and the
earliest sinks are the blend SRAMs (277.9 to 287.4 ps), so both the late tail
of the gate tree and the SRAMs' early feed set the skew. The registers alone
span 76 ps. The utilization target is met for the first time: the trim took
1.2 points out.

Sign-off
--------

``signoff run signoff/wrp.toml -D variant=f4 -j 13 --out build/signoff/wrp-f4``
on ``6_final.odb``, with ``signoff/pending`` as committed at a11ba7e. Routing,
DRC, LVS, IR, power, the gate-level bench (24 of 24), the mutants and every
logic check pass. The open checks, their lines shortened:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 63 s
           fail undriven: 29 undriven nets and pins not listed under [[allow]] what = "undriven": clkload0.A, clkload10.A, ...
   OPEN  electrical   9 of 13 items passed, 388 s
           fail slew/func/SS: 39 pins over; worst _084610_/A 0.323 ns (at most 0.32)
           fail slew/func/FF: 119 pins over; worst _084610_/A 0.3459 ns (at most 0.32)
   OPEN  slack        41 of 48 items passed, 398 s
           fail setup/func/SS: -0.03504 ns, u_sched.u_tags.l2_match_q[52]$_DFF_P_/QN to u_sched.u_tags.requested_q[141]$_SDFFE_PP0P_/D; 58 of 31405 endpoints miss, by 0.5846 ns in all
           fail output_setup/func/SS: -0.005301 ns, u_link.lnk_d1[5]$_SDFF_PN0_/QN to lnk_d1[5]; 18 of 93 endpoints miss
           fail hold/func/FF: -0.001042 ns, u_xbar.bank_raddr[29]$_DFF_P_/QN to u_xbar.g_bank[4].u_bank.u_macro/raddr_in[1]; 1 of 31105 endpoints miss
           fail output_hold/shift/TT: -0.000939 ns, u_fetch.axi_rready$_SDFF_PN0_/QN to axi_rready; 1 of 112 endpoints miss
           fail hold/shift/TT: -0.005102 ns, scan_in[4] to u_regs.regs[221]$_SDFFE_PN0P_/SI; 1 of 30722 endpoints miss
           fail output_hold/shift/FF: -0.013151 ns, u_fetch.axi_rready$_SDFF_PN0_/QN to axi_rready; 47 of 112 endpoints miss, by 0.2602 ns in all
           fail hold/shift/FF: -0.006981 ns, scan_in[4] to u_regs.regs[221]$_SDFFE_PN0P_/SI; 2 of 30722 endpoints miss
   OPEN  clocks       17 of 19 items passed, 1900 s
           fail slew/func/TT: 72.77 ps (at most 60), u_coord.u_setup.left_word[159]$_DFF_P_/CLK; 8 of 14480 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - final_03
     - final_04
   * - setup at SS, func
     - -47.4 ps, 128 endpoints, TNS -1.55 ns
     - -35.0 ps, 58 endpoints, TNS -0.58 ns
   * - hold at FF, func
     - -5.6 ps, 7 endpoints
     - -1.0 ps, 1 endpoint
   * - output hold in shift
     - -149.1 ps SS, -130.1 TT, -122.3 FF (lane pins)
     - met at SS, -0.9 ps TT, -13.2 ps FF (worst axi_rready)
   * - clock slew at TT
     - 63.2 ps, 2 sinks
     - 72.8 ps, 8 sinks (one gate copy)
   * - data slew at SS
     - 20 pins, worst 327.8 ps
     - 39 pins, worst 323.0 ps
   * - core_clk skew, insertion
     - 127.3 ps, 437.4 ps
     - 94.2 ps, 372.1 ps
   * - utilization
     - 59.6%
     - 58.4%

The run ended ``SIGNOFF FAIL wrp (not signed off): 23 passed; failed: rtl,
structure, record; open: slack, clocks, electrical`` after 56 minutes. Two more
failures came after the lines above:

.. code-block:: text

   FAIL  rtl          3 of 6 items passed, 3355 s
           fail outputs: 1 of 106 outputs differ from the RTL: pose_ready
           fail registers: 3007 of 14508 registers' next states differ from the RTL: u_sched.u_band.pix_band[0], ...
           fail macros: 46 of 2874 macro inputs differ from the RTL: u_xbar.g_bank[9].u_bank.u_macro/raddr_in[0], ...
   FAIL  record       14 of 17 items passed, 0 s
           fail cell_area_um2: 13038, recorded as 13528 (within 271)
           fail hold_slack_ns: -0.013151, recorded as -0.1491 (within 0.0168)
           fail power_mw: 158.3, recorded as 166.79 (within 3.34)

The record check compares with final_03's recorded figures, which this run
moved on purpose (less cell area and power from the trim, the shift hold
from the link lead); ``runs/signoff.csv`` was not recorded again from it.

The rtl failure is not understood and is the first item for the next run.
final_03 passed the same check with 60 undecided points; here the points file
lists 20 registers whose next states differ (the scheduler's ``pix_band``,
``pix_start``, ``pix_wait_q``, the tag table's ``first_*`` registers, four gray
synchronizers' first stages and ``u_coord.u_walk.walk_band``), 2,987 registers
not matched, 46 SRAM inputs and ``pose_ready``. The synthesized netlist is
final_03's, both finals hold the same 15,214 register names, and the registers
that differ sit on the ungated register tree with the same clock path as in
final_03. The gate-level bench (24 of 24) and the scan flush pass on this
netlist. Whether the flow changed logic after the tree step (the trim, the
link delay chain, the repair) or the check reads this netlist differently was
not settled in this session.

A comparison of final_04's netlist with final_03's, which passed the check,
was started in Yosys (the kit's TT Liberty read for cell functions, the ICG
and SRAM cells as black boxes, both netlists flattened, ``async2sync``, then
``equiv_make``, ``equiv_simple -undef`` on the register D, RESETN and SETN
pins and the outputs, and ``equiv_status``). With every same-named wire taken
as a cut point it proved 18,651 of 18,994 points, every output and 14,470 of
14,474 register pins among them, and left 339 pins of combinational cells
(repair swaps inputs of such cells) and the D pins of
``u_sched.u_request.a_slot_q[3]``, ``a_mask_q[1]``, ``u_coord.last_cell[0]``
and ``u_coord.u_setup.s2_right[15]`` unproven. That run assumes the same-named
internal nets equal without proving them, so it is no proof. A stricter run,
with only the registers and ports as cut points, left ``pose_ready`` and
``u_coord.last_cell[0]`` unproven among its first 2,010 points and was stopped
for time. In both netlists ``last_cell[0]``'s D pin is wired straight to
``u_coord.cell_count[0]``'s output, so that comparison's failures are its own
and say nothing about the netlist.

The same sign-off run settles the question. Its ``equiv`` check proved
final_04's netlist equal to the synthesized netlist, every one of 14,480
registers' next states, clocks and resets, 106 outputs and 2,874 SRAM inputs,
and that synthesized netlist is byte for byte the one that final_03's netlist
was proved equal to, and which the rtl check then passed against the RTL.
final_04's netlist is therefore the same machine as final_03's, and the rtl
check gave two verdicts on it.

A simulation of both final netlists agrees (an ad hoc script, not kept). With the same random state in
every same-named register (scan_en and scan_mode at 0) and the kit's Liberty
functions for every cell, 4,096 random vectors gave the same next state for
all 14,480 registers, the same value on all 122 outputs, on every SRAM input
pin and on every clock gate's enable, and the same reset and set inputs. The
same comparison, against a copy of final_04's netlist in which one NAND2 was
made an AND2, reported the registers behind that gate.

The rtl check was then run again on the same database, alone
(``signoff run signoff/wrp.toml -D variant=f4 --only rtl -j 2``):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 928 s
           note: not a full proof: 59 of 47040 compare points rest on 20000 random cycles (u_filter_b.blend_sum[11], ...

The same check on the same files therefore failed in the whole run (3,355 s,
at ``-j 13``, beside the other checks) and passed alone in 928 s. The
failure is not the layout's. The cause inside the check was not looked for,
since the check is the sign-off command's.

The structure failure is the flow's: the trim disconnects the tree's dummy
loads, and the step before global routing removed disconnected cells whose
master starts with BUF, INV or ICG, so 29 CKINVDC dummy loads stayed in the
layout with their inputs open. The step now removes CKINV cells as well; this
run was not repeated with the fix. The clock slew miss is the gate copy that
drives twelve registers of ``u_coord.u_setup`` over a wide spread (it was also
the latest gate in the trim trials). The post-route ECO (``make eco``) did not
run on this database, so setup, hold, data slew and clock slew are the figures
of the flow's own repair. The views were not rebuilt from it.
