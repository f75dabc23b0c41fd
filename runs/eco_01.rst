eco_01: post-route ECO trial on release 1.0's routed database
==============================================================

A trial of four changes to ``flow/eco.tcl``, run on the routed database that
release 1.0's ``make signoff`` built before its ECO (variant ``base``,
``5_route.odb``, with the parasitics that sign-off extracted from it), as the
variant ``base-eco2B``. The stages before the ECO are unchanged, so this is the
database that the ECO step of ``make signoff`` starts from. The repair ran at 3
threads and the routing at 12, where ``make signoff`` runs both at 14, so a
``make signoff`` repeats these figures only closely, not exactly.

Changes
-------

1. **Estimates for changed nets.** With sign-off's parasitics read and no
   estimate declared, the resizer timed each net that it created or changed
   with no wire at all (``EST-0027 no estimated parasitics. Using wire load
   models.`` in release 1.0's ECO log; the platform has no wire load model).
   Release 1.0's repair read +0.3 ps after it and -30.7 ps once the 480
   rewired nets were routed and extracted. ``est::set_parasitics_src
   placement`` after the edits below makes it estimate each changed net from
   its pins' Steiner tree; every other net keeps sign-off's parasitics (the
   worst slack read -28.7 ps before and after the declaration). Setup is
   repaired to 5 ps over zero.

   The incremental global route that eco.tcl had opened before the repair then
   stopped it 90 iterations in (``GRT-0703 No segment was found in the routing
   that connects to the pin position``); with ``global_routing`` declared
   instead, ``insert_buffer`` crashed in the legalizer and, with the insertions
   moved ahead of the declaration, ``repair_design`` stopped at once
   (``RSZ-0074 Failed to build tree from global routes``). The trial therefore
   routes the whole design globally once, after the edits, with the flow's
   layer adjustments, instead of incrementally around them.

2. **Scan clock at the fabric root.** The scan_clk repeaters of
   ``cts_pre.tcl`` reach the fabric mux, beside the fab_clk pin, 46 ps before
   the core mux at FF (91.7 against 137.5 ps at the muxes' scan inputs, an own
   STA session on release 1.0 with the shift constraints and sign-off's FF
   parasitics). In shift the fabric registers then run that far ahead of the
   core registers, and the fabric's outputs missed hold against the mean
   scan_clk arrival (axi_rready -27.1 ps at FF). One HB4xp67 ahead of the
   mux's scan input (42 ps at FF in the same session: the input moved to
   133.4 ps) balances the two roots. It is on no functional path: the mux
   passes fab_clk while scan_mode is low.

3. **Chain heads on the register port tree.** scan_in[4] feeds
   u_regs.regs[221]/SI, on the tree that scan_clk reaches first, and missed
   hold by 7.2 ps at FF in shift; in func it has 207 ps of setup at SS. Each
   chain head on that tree gets an HB2xp67. Heads on the other trees keep
   their paths (one has 22 ps of setup at SS in func).

4. **Clock slew on a buffer's far sinks.** A register clock pin over 55 ps at
   SS whose driver is already a BUFx16f gets, with the others of that driver,
   a BUFx8 at their centre. In release 1.0 that is u_fetch.cache_wdata[70] and
   [202] (63.9 ps at TT). A first version that also split clock gates' leaves
   found 18 of them over 55 ps at SS; they pass at TT, where sign-off holds the
   slew, and a buffer there adds a stage to the registers' insertion, so the
   trial splits behind BUFx16f drivers alone.

The ECO's lines
---------------

::

    ECO: slack before: worst slack max -28.7, min 0.8, tns max -416.5
    ECO: 2 sinks of clkbuf_1_0__f_u_fetch.u_main_gate.u_icg_split8_gclk/Y over 55 ps at SS; BUFx8 at 81.2 135.8
    ECO: HB4xp67 ahead of u_fab_mux.u_mux/A1
    ECO: HB2xp67 ahead of u_regs.regs[221]$_SDFFE_PN0P_/SI
    repair_design: 10 buffers in 8 nets
    repair_timing -setup (1228 s at 3 threads): 159 resized (50 up, 109 flavor), 10 buffers, 31 pin swaps
    repair_timing -hold: 121 hold buffers
    ECO: slack after: worst slack max 0.7, min 1.1, tns max 0.0
    ECO: 324 instances new or changed, 3 removed, 50 more nets with changed pins, 659 nets rewired
    ECO: 86839 nets held (1713995 shapes), 850 to route, 174 single-pin nets
    ECO: 0 routing violations left
    ECO: wiring of 86839 held nets unchanged, 850 nets routed

Sign-off
--------

``signoff run signoff/wrp.toml -D variant=base-eco2B --only
parasitics,slack,clocks,electrical -j 4`` (the other checks were not run on
this database)::

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        45 of 48 items passed
          fail setup/func/SS: -0.027474 ns, u_sched.u_tags.l2_match_q[3]$_DFF_P_/QN to u_sched.u_tags.reads_out_q[8]$_SDFF_PP0_/D; 11 of 31405 endpoints miss, by 0.1074 ns in all
          fail output_setup/func/SS: -0.005756 ns, u_link.lnk_d2[3]$_SDFF_PN0_/QN to lnk_d2[3]; 18 of 93 endpoints miss
          fail output_hold/shift/FF: -0.020735 ns, u_link.lane_clock_q[1]$_SDFF_PN0_/QN to lnk_clk1; 21 of 112 endpoints miss
    FAIL  clocks       19 of 20 items passed
          fail pending/*: nothing fails under the pending row wrp:clocks: remove the row

``scripts/clock_tree.py`` on the flow's extraction of the same database::

    clock_tree: FAIL, core_clk skew 79.3 ps, insertion 365.9 ps, lanes 385.3 to 386.8 ps, lane spread 1.5 ps, link lead 65.8 ps

Against release 1.0 (same routed database, release 1.0's ECO):

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - eco_01
   * - Setup at SS, func
     - -30.7 ps, 25 endpoints, TNS -0.22 ns
     - -27.5 ps, 11 endpoints, TNS -0.11 ns
   * - Lane outputs, setup at SS
     - -5.8 ps, 18 of 93
     - -5.8 ps, 18 of 93
   * - Shift output hold at FF
     - -27.1 ps, 59 of 112 (AXI, pose_ready, lanes)
     - -20.7 ps, 21 of 112 (the lane pins alone)
   * - scan_in[4] hold at FF
     - -7.2 ps
     - met
   * - Clock slew
     - 63.9 ps at TT on 2 sinks
     - met (``clocks`` fails only on its stale pending row)
   * - core_clk skew, insertion
     - 81.4 ps, 364.4 ps
     - 79.3 ps, 365.9 ps

The lane pins' shift hold reads 5 ps worse: the fabric registers now count
into the mean scan_clk arrival 42 ps later, which moves the mean that the
lane pins are held to.

Why setup stays
---------------

An own STA session of the flow (``load_design`` of the final database with
``6_final.sdc`` and sign-off's SS and FF parasitics) reads -30.7 ps on release
1.0 and -27.5 ps on eco_01, as sign-off does, so the ECO's timing and
sign-off's agree on a routed database, and the gap between the repair's
+0.7 ps and the extracted -27.5 ps lies in the rewired nets. On the worst path,
l2_match_q[3] to reads_out_q[8], 9 of the 21 data nets and the clock gate
leaf of the launching register were rewired. 109 of the 159 resized cells
were flavor swaps, which keep the cell's outline and pins, yet the ECO took
the wires off all their nets, and the router's new wires around the held
ones gave back most of the gain. eco_02 keeps those nets wired.
