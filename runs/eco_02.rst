eco_02: the ECO of eco_01, with flavor swaps left wired
========================================================

The same trial as eco_01 (runs/eco_01.rst) on the same routed database of
release 1.0, with one change to ``flow/eco.tcl``: a cell that the repair swaps
to another threshold-voltage flavor of one layout (the same outline and the
same pin shapes on every layer, compared master by master from the LEF) is
locked where it stands through legalization and keeps the wires of its nets.
Only new, resized to another size, moved or removed cells, and nets whose pins
changed, are rewired. Variant ``base-eco2C``; the repair ran at 4 threads and
the routing at 4, beside other runs.

The repair itself is eco_01's (the same edits and the same 159 resized cells,
10 buffers, 31 pin swaps and 121 hold buffers, ``worst slack max 0.7``); what
changed is what was rerouted::

    ECO: 232 instances new or changed, 92 swapped to another flavor in place and left wired, 3 removed, 59 more nets with changed pins, 385 nets rewired
    ECO: 1 more nets without wires after global routing
    ECO: 575 nets listed for routing
    ECO: 87112 nets held (1727008 shapes), 577 to route, 174 single-pin nets
    ECO: 0 routing violations left
    ECO: wiring of 87112 held nets unchanged, 577 nets routed

(eco_01: 324 instances, 659 nets rewired, 850 routed.)

Sign-off
--------

``signoff run signoff/wrp.toml -D variant=base-eco2C --only
parasitics,slack,clocks,electrical -j 4``::

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        45 of 48 items passed
          fail setup/func/SS: -0.02145 ns (at least 0), u_sched.u_tags.l2_match_q[40]$_DFF_P_/QN to u_sched.u_tags.reads_out_q[8]$_SDFF_PP0_/D; 14 of 31405 endpoints miss, by 0.1589 ns in all
          fail output_setup/func/SS: -0.005756 ns (at least 0), u_link.lnk_d2[3]$_SDFF_PN0_/QN to lnk_d2[3]; 18 of 93 endpoints miss, by 0.08956 ns in all
          fail output_hold/shift/FF: -0.020729 ns (at least 0), u_link.lane_clock_q[1]$_SDFF_PN0_/QN to lnk_clk1; 21 of 112 endpoints miss, by 0.419 ns in all
    FAIL  clocks       19 of 20 items passed
          fail pending/*: nothing fails under the pending row wrp:clocks: remove the row

``signoff run signoff/wrp.toml -D variant=base-eco2C --only
structure,crossings,equiv,routing,drc,lvs -j 4`` on the same database::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PARTIAL wrp (not signed off): 6 passed

``scripts/clock_tree.py`` on the flow's extraction::

    clock_tree: FAIL, core_clk skew 79.7 ps, insertion 364.0 ps, lanes 385.3 to 386.8 ps, lane spread 1.5 ps, link lead 64.1 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 / 1.1
     - eco_01
     - eco_02
   * - Setup at SS, func
     - -30.7 ps, 25 endpoints, TNS -0.22 ns
     - -27.5 ps, 11 endpoints, TNS -0.11 ns
     - -21.5 ps, 14 endpoints, TNS -0.16 ns
   * - Lane outputs, setup at SS
     - -5.8 ps, 18 of 93
     - -5.8 ps, 18 of 93
     - -5.8 ps, 18 of 93
   * - Shift output hold at FF
     - -27.1 ps, 59 of 112
     - -20.7 ps, 21 of 112 (lane pins)
     - -20.7 ps, 21 of 112 (lane pins)
   * - scan_in[4] hold at FF
     - -7.2 ps
     - met
     - met
   * - Clock slew
     - 63.9 ps at TT on 2 sinks
     - met
     - met
   * - core_clk skew, insertion
     - 81.4 ps, 364.4 ps
     - 79.3 ps, 365.9 ps
     - 79.7 ps, 364.0 ps

Setup came 6 ps closer than eco_01 with the same repair, from leaving 92
cells' nets as they were routed. The repair's own figure (+0.7 ps) is still
21.5 ps better than the extracted one, on the same tag-table paths into
``reads_out_q[8]``, so the estimate of a rewired net is still short of its
routed wire. The next step is a second round on the extracted ECO database,
whose repair then starts from the real wires of the first round's nets.
