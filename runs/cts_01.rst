cts_01: clock-tree trials on the landing placement
==================================================

Four tree builds were made on the placement of the landing RTL (place_03's
database), each without timing repair, to find what sets the core_clk
insertion delay and skew before the new RTL was placed. Figures are at SS
with placement parasitics, read one corner at a time with the functional
constraints (``scripts/clock_tree.py --estimate``, or ``report_clock_latency``
for be2 and be3).

be1 took the stock tree with the SRAM clock pins taken off before the tree
and hung on the nearest register leaf after it. The tree builder put the
clock gates (178 of them, the largest with 768 registers) on one tree and the
free registers on another, then padded every branch with four or five delay
buffers to match the deepest gate's subtree. The core_clk mux stood at the
west edge beside scan_clk, 245 um from the core_clk pin on the east edge.

.. code-block:: text

   be1  core_clk skew, late side    222.4 ps   (limit 80)
        core_clk insertion          572.0 ps   (limit 350)
        lnk_clk0..2 insertion       619.1 to 631.9 ps (limit 420)

The fixes, each in ``flow/cts_pre.tcl`` or ``flow/cts_post.tcl``:

* ``flow/clock_gate_split.tcl`` splits every clock gate with more than 20
  registers into gates of at most 20, each placed among its own registers,
  and gives every gate ICGx2 in SLVT. A split gate needs one buffer level
  behind it, so the free registers need less padding.
* The clock muxes are moved beside their functional clock pins and take the
  SLVT AO22x2. The scan clock takes the long wire instead.
* The tree buffers are SLVT (BUFx12, BUFx8, BUFx4).
* An SRAM clock pin is no longer hung on a clock gate's input leaf, which is
  100 ps earlier than any register. be3 showed that an SRAM pin on a register
  leaf makes that leaf 140 ps late (94 fF, 331 ps slew at the macro pin), so
  each SRAM clock pin gets its own BUFx12 fed from the net above its leaf.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Registers, late, ps
     - Latest sink, ps
   * - be1
     - stock tree
     - 440.7 to 570.9
     - 572.0
   * - be2
     - gates split at 32, muxes at their pins, SLVT tree
     - 380 to 440 (most)
     - 447.6
   * - be3
     - gates split at 20, ICGx2 and mux in SLVT, SRAMs off gate leaves
     - 340 to 400 (most)
     - 522.3 (an SRAM on a leaf)
   * - be4
     - gates split at 12, SRAM pins through their own buffers
     - 344.0 to 404.2
     - 430.2 (an SRAM buffer at the macro pin, fed over a long wire)

be4's own-script figures: core_clk skew 86.2 ps (late side, registers and
SRAMs) and insertion 430.2 ps, lane clocks 504.3 to 510.9 ps at their pins,
within 6.6 ps of each other. Splitting at 12 instead of 20 added 841 gates
for no gain over be3's registers, so the flow keeps 20. The SRAM buffer now
stands beside the leaf buffer it copies, and drives the wire to the macro
itself; that is not yet built.

Link. In be1 the lane data missed their window at SS by up to 20 ps of setup
with at most 6 ps of hold to spare. Two causes were read in the paths: one
data flop drove a 15 um scan wire to a filter register (5.1 fF on its output
against the divider's 2.2 fF), and the data and divider flops of one lane
sat on different leaves 20 ps apart. ``flow/link_place.tcl`` now gives every
launch flop a buffer beside it for every load but the pin's, which took the
worst setup to -17.3 ps on be3 (hold at least +14.3 ps). ``flow/cts_post.tcl``
now puts all 21 launch flops on one leaf of their own, fed two levels above
their first leaf, so that the lane clocks and their data share the whole
tree and reach the pins earlier. Neither the own leaf nor its effect on the
lane-clock insertion has been measured yet.

Not judged here: timing repair, hold, the fast corner, routing.
