eco_03: a second ECO round, the lane clock pins and useful skew
===============================================================

Trials of this session, on two databases: eco_02's (``base-eco2C``, release
1.0's routed database after one ECO round) and release 1.0's routed database
itself (``base``), which release 1.1 rebuilt. Sign-off's parasitics of each
(``signoff run --only parasitics``) were read as the ECO reads them. None of
these trials was carried to routing; what came of them went into
``flow/eco.tcl`` and was judged in the next ``make signoff``
(runs/release_1_2.rst).

A second ECO round
------------------

eco_02 ended with the resizer's own figure at +0.7 ps and the extracted one
at -21.5 ps, so the next step was a second round on eco_02's database, whose
rewired nets have routed and extracted wires. ``make eco
FLOW_VARIANT=base-eco2C ECO_VARIANT=base-eco2C2`` with eco_02's parasitics
(14 threads) stopped in the first iteration of the setup repair every time,
with the resizer's worst slack at -21.450 ps:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Where it stopped (signal 11)
   * - The flow's move sequence
     - ``grt::GlobalRouter::getPinGridPositions``, from
       ``Resizer::makeBufferedNetGroute``, ``Rebuffer::rebufferPin``,
       ``BufferMove::doMove``
   * - Without rebuffering (``unbuffer,vt_swap,sizeup,swap,clone,split``)
     - the same, from ``Resizer::estimateSlewsAfterBufferRemoval``,
       ``UnbufferMove::doMove``
   * - Sizing, flavor and pin swaps only (``vt_swap,sizeup,swap``)
     - ``grt::GlobalRouter::addDirtyNet``, from ``dbITerm::disconnect``,
       ``SwapPinsMove::swapPins``
   * - Every net's guides cleared first
     - as the first
   * - Pin access computed afresh first (``pin_access``)
     - as the first

The first round, on the flow's routed database, runs the same script without
a stop. The second round's input differs in having been routed by
``flow/eco_route.tcl`` (held nets made special and back, their guides put
back with ``odb::dbGuide_create``, their pins' preferred access points
cleared); which of these the global router trips on was not found. A
second round stays out of ``make signoff``; the two steps below were taken
instead.

Lane clock pins
---------------

eco_02 missed output setup at SS on all 18 lane data pins (-4.3 to
-5.8 ps) while their hold at SS kept 11.5 ps. A lane's data bits and its
forwarded clock leave through the same cells (an SDFHx1 flop's QN, an
INVx1, a BUFx2 output buffer), and the failing check compares a rising data
bit (QN falls, the inverter and the buffer rise: 124.7 ps at SS) with a
falling lane clock (104.7 ps): setup is lost to the chain's rise and fall
difference, and hold gains it. Delaying the lane clock's output centres the
window. A probe timed eco_02's database with sign-off's parasitics and the
functional constraints, one corner a session, with cells swapped before the
first timing update (worst over the 18 lane data pins):

.. list-table::
   :header-rows: 1

   * - Lane clock path
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - as routed (BUFx2 LVT, flop LVT)
     - -5.8
     - +11.5
     - +5.0
     - +22.1
   * - output buffer RVT
     - +2.8
     - +2.1
     - +7.5
     - +19.2
   * - flop RVT
     - +16.3
     - -16.8
     - +13.0
     - +12.8
   * - both RVT
     - +24.9
     - -26.5
     - +15.6
     - +9.8
   * - inverter INVx2
     - -5.1
     - +11.6
     - +5.3
     - +21.9

Only the RVT output buffer meets both at both corners; its window at SS is
4.9 ps wide, which is what the rise and fall difference leaves. A swap of
one flavor keeps the cell's outline and pins, so it stays in place and
wired. In shift the lane clock pins' output hold moved by +0.3 ps at FF in
the same probe (-24.6 to -24.3 ps without derates); the lane pins' hold in
shift is not mended by this.

Useful skew at the capture registers
------------------------------------

eco_02's extracted misses were all in the tag table: ``reads_out_q`` and
``requested_q``, launched from ``l2_match_q`` behind its clock gate (the core
tree's latest sinks, about 331 ps at SS) and captured on the register tree
about 50 ps earlier (``reads_out_q[8]``: 281 ps). The data paths are 26
stages long, and the resizer's repair of them read +0.7 ps where the routed
wires of the nets that it changed gave back 22 ps. A probe listed every
register within 10 ps of a setup miss on eco_02's database: the capture
registers had 141 to 200 ps of hold at SS and, for ``reads_out_q``, 113 to
283 ps of setup on the paths that they launch, ``requested_q`` 22 to 47 ps.

The ECO now puts a BUFx2_ASAP7_75t_R ahead of the clock pin of each core_clk
register whose data input misses setup, where the paths that it launches keep
3 ps after losing 25 ps, its data input keeps 25 ps of hold, its scan inputs
5 ps, and its clock stays 3 ps before the tree's latest register clock.
Trials of the ECO script up to the repair on release 1.0's routed database
(4 threads):

- T1: with 30 ps of hold asked on every input, 11 registers skewed, each
  gaining 21.4 to 21.5 ps of setup (``requested_q[192]`` -28.7 to -7.3 ps,
  launch side 64.9 to 46.5 ps).
- T3, T4: with the limits above, 44 registers skewed, and the timer's worst
  setup slack read -1097.4 ps. The worst vertex was
  ``u_fetch.cache_wdata[70]/D``, a sink of the clock net that the slew step
  splits just before; its report, drawn afresh, gave +323.0 ps. The
  incremental update had left its required time unset. ``FLW-5`` (a worst
  slack under -200 ps after the clock edits) stopped T3 and T4, as written.
- T6, T7: with ``sta::delays_invalid`` ahead of the selection and after the
  buffers, the same 44 registers skewed and the worst setup slack before the
  repair read -8.6 ps (TNS -28.9 ns x 10^-3; release 1.0's routed database
  reads -28.7 ps and -416.5 before the ECO). Left to the repair:
  ``reads_out_q[6]`` (its clock is 22 ps before the latest),
  ``requested_q[324]``, ``[246]`` and ``[305]`` (launch side).

Guards seen to fail
-------------------

The ECO's new checks were run alone on bad inputs (the committed script's
own text, evaluated on release 1.0's routed database):

- ``lnk_clk0``'s output buffer swapped to BUFx4f first: ``[ERROR FLW-0003]
  ECO: lnk_clk0 is driven by BUFx4f_ASAP7_75t_L, not by the BUFx2 output
  buffer``.
- No constraints read: ``[ERROR FLW-0004] ECO: the constraints define no
  clock core_clk``.
- ``FLW-5`` in T3 and T4, above.
