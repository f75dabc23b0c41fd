final_01: the first full pass, to GDS and a whole sign-off run
==============================================================

cts_06's database was taken on through global routing, detailed routing,
fill, the final report with extraction, and the GDS merge, with the flow as
committed here (``flow/config.mk``: no stock repair after global routing,
detailed routing bounded to three passes, no antenna reroutes). Global
routing and detailed routing ran on fourteen threads.

.. image:: final_01.png

How it was run: ``make place`` (six threads) and ``make cts FLOW_CORES=8``
(cts_06), then the flow's own steps ``do-5_1_grt``, ``do-5_2_route``,
``do-5_3_fillcell``, ``do-5_route``, ``do-finish`` and ``do-gds`` with the
variables that ``flow/Makefile.flow`` passes, ``CORNERS='slow fast'`` and
fourteen threads, one stage at a time so that each database was kept. These are
the steps that ``make signoff`` runs through its route and final targets,
which use six threads unless FLOW_CORES says otherwise.

The picture is the flow's routing view of ``6_final.odb`` (the white crosses
are the detailed router's remaining violations).

The first final stage left the supply pins of the link's 42 held output
buffers on no net: ``global_connect`` leaves dont-touch instances alone, and
sign-off's grid check failed on 84 pins. ``flow/final_pre.tcl`` now releases
the held instances for the connection; the final stage and the GDS merge were
run again from the same routed database in a results folder of its own
(variant ``fin2``), which the sign-off run below judged (``signoff run
signoff/wrp.toml -D variant=fin2 -j 14``).

Global routing
--------------

5.4 minutes, no overflow, 858 mm of global routes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              521697        234665           44.98%             0 /  0 /  0
   M3              903109        336568           37.27%             0 /  0 /  0
   M4              844364        267549           31.69%             0 /  0 /  0
   M5              917262        157783           17.20%             0 /  0 /  0
   M6              763771        180942           23.69%             0 /  0 /  0
   M7              774692         27935            3.61%             0 /  0 /  0
   Total          4724895       1205442           25.51%             0 /  0 /  0

Timing with global-route parasitics (read here with the func constraints, the
tree built, one corner a session; not a sign-off figure): SS setup WNS -66.1
ps, TNS -11.3 ns, 761 endpoints, worst in the tag table
(``u_sched.u_tags.requested_q[284]``), then the fabric record clock-gate
enables (-32.8 ps) and the lane data (-8.3 ps); no hold miss at SS. FF: no
setup miss, hold -21.0 ps on 44 endpoints, the worst a scan hop from
``u_sched.u_tags.g_entry[17].tile_x[6]`` (clock at 209 ps) to
``u_fetch.u_fill_fifo.rd_data[3]/SI`` (clock at 298 ps) with one HB4 delay
cell between them.

Detailed routing
----------------

1 h 42 min on fourteen threads, 37 GB at its peak:

.. code-block:: text

   pass  minutes  violations left
      0     27.5           26,411
      1     44.6            2,825
      2     26.2            1,789

   after pass 2       M1    M2    V2    M3    V3    M4    V4    M5    V5    V6
   CutSpcTbl           0     0     0     0    79     0    20     0     2     1
   EOL                 0    99     0     9     0    22     0     2     0     0
   Metal Spacing      14    51     0   299     0    33     0     4     0     0
   Recheck             8   212     0   169     0    23     0     0     0     0
   Short               0    39     2    55     1    22     0     0     0     0
   eolKeepOut          0   462     0    65     0    90     0     6     0     0

693 mm of wire and 955,805 vias; ``check_antennas`` found no violation. The
violations still fall by a third to a half a pass, so more passes are the
next step for DRC.

Final stage
-----------

The final report extracted 93,406 nets with OpenRCX (6.8 minutes). Its own
static IR analysis, with the flow's power estimate, read 3.12% of drop on VDD
and 2.39% on VSS; the sign-off figures below, with the bump sources, are the
ones that count. The hand-off views (``make views``: LEF, and Liberty at SS and
FF, each corner in a session of its own, from the constraints without
``set_driving_cell``) were written from the same routed database.

Sign-off
--------

``signoff run signoff/wrp.toml -D variant=fin2 -j 14``, func and shift at SS,
TT and FF, 35 minutes:

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, bench, equiv, crossings, coverage,
         macros, parasitics, corners, power, gatesim, mutants, exceptions, constrained, sdc,
         rtl, goals
   FAIL  electrical   slew/func/SS: 198 pins over; worst u_fab_mux.u_mux/B2 0.5598 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.073631 ns, u_sched.u_tags.used_q[2]$_SDFFE_PP0P_/QN to
                      u_sched.u_request.a_slot_q[5]$_DFF_P_/D; 816 of 31274 endpoints miss, by 14.97 ns in all
                      output_setup/func/SS: -0.004265 ns, u_link.lnk_d0[0] to lnk_d0[0]; 18 of 93
                      hold/func/FF: -0.014955 ns, u_sched.u_tags.g_entry[17].tile_x[6] to
                      u_fetch.u_fill_fifo.rd_data[3]$_DFFE_PP_/SI; 14 of 30974 endpoints miss
                      hold/shift/SS: -0.27148 ns, u_regs.status_req to u_regs.u_status_req_sync...
                      g_stage[0].u_flop/D; 653 of 31271 endpoints miss, by 62.39 ns in all
                      output_hold/shift/SS: -0.14402 ns, u_regs.reg_rdata[16] to reg_rdata[16]; 34 of 112
   FAIL  lvs          shorts: 50 shorts
   FAIL  ir           drop/VDD: 7.6624 % (at most 3), 53.6 mV at u_ofifo.g_bank[0].u_bank.u_macro (249.404, 19.104)
                      drop/VSS: 6.0584 % (at most 3), 42.4 mV at (243.216, 141.48)
   FAIL  clocks       slew/func/TT: 82.68 ps (at most 60), u_sched.u_tags.g_entry[47].tile_y[8]$_DFF_P_/CLK; 3 of 14415
   FAIL  drc          M4.AUX.3 8, M4.S.1 8, M4.S.2 24, M5.S.2 2, V4.S.1-2-3 7, V6.S.1-2-3 1 (89 of 442 windows)
   FAIL  routing      3 of 27 items passed: Lef58EolKeepOut/M2 462, Lef58SpacingEndOfLine/M2 99,
                      Lef58CutSpacingTable/V3 79, ...
   ERROR record       runs/signoff.csv has no row for wrp: run once with --record, and commit it
   figures: bench_band_cycles=35182 synth_cells=78032 die_area_um2=41292 core_area_um2=39509
            cell_area_um2=13940 wire_length_um=6.929e+05 power_mw=166.14 period_ns=0.8417
            setup_slack_ns=-0.073631 hold_slack_ns=-0.27148 timed_endpoints=62891 exceptions=16
   SIGNOFF FAIL wrp (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks,
   electrical, record

The shift-mode hold misses are all on crossing receivers: the functional D
pins of ``u_regs.cfg`` (263), ``u_fetch.mbeat_data`` (243), ``u_pose.sample``
(125) and the synchronizers' first stages (14). In shift every register is on
scan_clk through three trees of different insertion, and the scan flops' D
checks are timed whatever scan_en holds. The func hold misses at FF are all
scan inputs.

The worst setup path (SS, extracted) starts 363 ps into the tree, where the
clock passes two delay buffers that the tree builder put after the clock mux,
and runs through 14 cells, ten of them OR gates, in the tag table's free-slot search.

The project's own scripts (``make own-checks FLOW_VARIANT=fin2``):

.. code-block:: text

   SCAN FLUSH PASS: 16 of 16 chains shift, 14319 of 14319 scan flops traced, 1244 cycles, 131 s
   XCHECK PASS: 13 of 13 control bits known from 0 core cycles after reset to the end of 500, 1 data outputs with unknown bits, 28 s
   clock_tree: FAIL, core_clk skew 118.4 ps, insertion 424.4 ps, lanes 491.1 to 491.9 ps, lane spread 1.2 ps
   link_skew: PASS, data minus lane clock -19.9 to +19.3 ps over SS and FF (window +-40)
   vt_share: PASS, SLVT 11331 of 92245 cells, 12.3% (limit 32%)
   utilization: FAIL, 60.7% of 39509 um2 (target 56% +- 3)

The run was made a second time with ``--record`` (``-j 12``), which gave the
same verdicts and figures and wrote ``runs/signoff.csv``; the record check,
which had no row to compare against in the first run, then stood as written
rather than compared. Every failure stands in ``signoff/pending`` with its
figure and cause.

What the next pass needs, from these reports: repair of slew and timing after
global routing with the held link flops released for hold, as after the tree;
the tag table's free-slot search split over two cycles (an RTL change after the
freeze, for which this setup report is the reason); hold for the shift-mode
crossing receivers; the tree's root delay buffers and depth; more
detailed-routing passes; and bump sources reaching the east edge.
