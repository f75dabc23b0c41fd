cts_09: trimming the core_clk tree on final_02's placement
==========================================================

Each trial took cts_07's ctO database (final_02's placement and tree, no
repair), changed the core_clk tree by script and was measured with
``scripts/clock_tree.py --estimate`` (SS, late arrivals with the 5% derates,
placement parasitics). The final version of the script is
``flow/clock_tree_trim.tcl``, which ``flow/cts_post.tcl`` now sources once the
SRAM clocks and the link leaf are in place.

cts_08 left three causes: two buffer levels behind every clock gate, two delay
buffers ahead of the register tree, and ten SRAM clock buffers loading two
level-2 nodes of the register tree. With all three taken out the gated sinks
and the register tree line up (both near 338 ps), so what was left was depth:
every branch had one level more than 350 ps allows.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change (each includes the one above unless stated)
     - Skew ps
     - Insertion ps
     - Result
   * - ctO
     - the tree as built
     - 129.4
     - 446.1
     - gated 348 to 401, register tree 363 to 446, SRAMs 317 to 378
   * - a
     - every gate drives its registers (ICGx4), every delay buffer and dummy
       load removed in all trees, SRAM buffers fed through a buffer of their
       own where two or more hang on one node
     - 98.7
     - 374.7
     - fab_clk spread grew from 48.9 to 98.0 ps, so the trim is held to the
       core_clk tree from here on
   * - c
     - core_clk tree only, a feed for every node with an SRAM buffer
     - 84.0
     - 378.4
     - gated 322 to 378, register tree 319 to 366, SRAMs 295 to 343; fab_clk
       unchanged
   * - d
     - leaf buffers whose gates lie over more than 40 um take BUFx16f (9)
     - 73.5
     - 368.0
     - the latest gate (``u_left_gate`` copy 14) 10 ps earlier
   * - g
     - c and d, and the register tree's head buffer removed (it drives only the
       level-0 buffer beside it)
     - 94.5
     - 367.8
     - register tree 297 to 339: earlier than the gates, so the skew grows
   * - h
     - g, and the gate tree's two level-1 buffers removed, its root a BUFx16f
     - 69.4
     - 345.6
     - passes; the root then drives four buffers across the die
   * - f
     - g, and the gate tree's eight level-3 buffers removed, its level-2
       buffers BUFx16f
     - 70.5
     - 343.8
     - passes, with the longer wires kept inside each half
   * - j
     - f, and gates with more than 14 registers an ICGx5
     - 70.5
     - 343.8
     - sinks over 55 ps of slew at TT: 18 to 2 (the two fab_clk cache_wdata
       sinks that were over before); taken into the flow

Trial j's latest sink, ``u_coord.u_setup.left_word[24]``, by stage (ps, late):

.. code-block:: text

   port and driving cell      2.3
   core mux (AO22x2)         32.9
   trunk buffer (BUFx16f)    27.4
   root, 124 um of trunk     69.5
   level 1 (BUFx8)           33.9
   level 2 (BUFx16f)         30.8
   level 4 (BUFx12)          41.7
   leaf (BUFx16f)            47.1
   clock gate (ICGx4)        46.3
   wire to the register      12.0
   total                    343.8

The earliest sinks are the four blend SRAMs at 273 to 288 ps, ahead of the
registers by design (Clock trees in the specification), and the earliest
register is at 296 ps. Clock buffer area in the core_clk tree falls by the
1,788 gate buffers, 40 delay buffers, 9 level buffers and 816 dummy loads
removed, against 4 SRAM feed buffers added and larger gates. These are
placement estimates; the routed figures are in final_04.

Link leaf lead
--------------

The trimmed tree moved the mean register arrival from about 400 to 320 ps, so
the link leaf, fed straight from the core mux through two buffers, led it by
222 ps. In shift the lane pins are timed for hold from the mean scan_clk
arrival, and the lead is lost there one for one (final_03: -149.1 ps at SS with
a 312 ps lead). Trial j's database took a chain of BUFx2_ASAP7_75t_R stages
ahead of the link feed buffer, and was timed in the shift constraints at SS
and FF (placement parasitics, no repair), the worst lane output first:

.. list-table::
   :header-rows: 1

   * - Stages
     - Lead ps
     - Lane clocks ps
     - Lane hold SS ps
     - Lane hold FF ps
   * - 0
     - 221.6
     - 218 to 219
     - -96.0
     - -89.0
   * - 6
     - 66.2
     - 371 to 373
     - +24.7
     - -23.6
   * - 7
     - 41.3
     - 396 to 398
     - +54.9
     - -11.2
   * - 8
     - 16.4
     - 421 to 422
     - +75.9
     - -2.0

Seven stages went into the flow (``flow/cts_post.tcl``), with the lead's
bounds in ``scripts/clock_tree.py`` now 20 to 100 ps. No stage count meets
both the 420 ps lane target and hold at FF with this tree: that needs a
smaller mean register arrival or a shorter path from the launch flops to their
pins.

Gate placement
--------------

final_04's one clock-slew miss at sign-off (72.8 ps at TT) was the gate copy
``u_coord.u_setup.u_left_gate.u_icg_split14``, which stood beside six of its
twelve registers and 38 um from the other six: the split places each copy
among its registers before global placement, and placement then pulls them
apart. The trim now stands every gate at the centre of its registers' box and
gives the ICGx5 to a gate whose registers spread over more than 30 um (93 of
596 gates in this trial). Trial f5t took final_03's placement through the tree
step with that change (6 threads), judged with placement parasitics at SS
(``scripts/clock_tree.py --estimate``) and TT (clock pin slew, an ad hoc STA
script):

.. list-table::
   :header-rows: 1

   * - Tree step
     - core_clk skew
     - Insertion
     - Slew, left_word[159] / [60] (TT)
     - Clock pins over 50 ps (TT)
   * - final_04
     - 70.5 ps
     - 341.9 ps
     - 49.0 / 36.6 ps
     - 13
   * - f5t, gates centred
     - 65.7 ps
     - 337.1 ps
     - 29.6 / 42.3 ps
     - 8

The worst clock pin at TT with placement parasitics is a fabric-clock register
(``u_fetch.cache_wdata[70]``, 76.1 ps) in both, a tree that the trim leaves as
built; final_04's extracted sign-off run did not flag it. The lane clocks and
the link lead did not move.
