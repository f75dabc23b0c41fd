Helsingor-WRP integration notes
===============================

Helsingor-WRP is one flat block, ``wrp``, placed once for each eye. It reads
the eye buffer and the calibrated lens meshes over an AXI4 read port, takes
pose and pupil samples from a stream, and drives one display PHY over three
forwarded DDR lanes. This page gives what you need to place it in the chip.
The full port table, the register map and the behavior at every port are in
the Helsingor-WRP interface, and the derivation of the figures below is in the
Helsingor-WRP specification.

Ports and edges
---------------

The block outline is 255.744 × 161.46 um, a core of 251.424 × 157.14 um with
a 2.16 um margin for the pins. Each interface sits on the edge that faces the
unit it connects to. The port-by-port table is in the interface's section
"Ports".

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 10 20

   * - Edge
     - Ports
     - Clock
     - Pins
     - Layers
   * - north
     - ``axi_*`` (313), ``pose_*`` (130), ``fab_clk``, ``fab_rst_n``
     - ``fab_clk``
     - 445
     - M5, M7
   * - west
     - ``reg_*`` (83), ``scan_*`` (34), ``reg_clk``, ``scan_clk``,
       ``reg_rst_n``
     - ``reg_clk``, ``scan_clk``
     - 120
     - M4, M6
   * - east
     - ``lnk_clk0`` to ``lnk_clk2``, ``lnk_d0`` to ``lnk_d2`` (18),
       ``core_clk``, ``core_rst_n``
     - ``core_clk``
     - 23
     - M4, M6

The lane pins sit together at the middle of the east edge, with ``core_clk``
beside them, so the PHY should face that point. Inputs are timed as if driven
by a BUFx4_ASAP7_75t_R, and outputs as if driving 5 fF. The share of each
clock period that is left for logic outside the block is 45% (560 ps) on
``axi_*``, 40% (500 ps) on ``pose_*`` and 50% (2.5 ns) on ``reg_*``.

Fabric requirements
-------------------

The AXI port is a read master with two IDs. The fabric must meet the
following rules.

* ID 0 carries tile reads of one 32-byte beat (ARLEN 0). The fabric must return
  ID 0 reads in the order in which it accepted them, because the block matches
  beats to reads by their order and drops the beats of old reads by count after
  a core reset.
* ID 1 carries mesh reads of 12 beats (ARLEN 11). ID 1 bursts return in order,
  and their beats may interleave with ID 0 beats in any way.
* ARSIZE is 5 (32 bytes) and ARBURST is INCR. Neither is a port, so you must
  tie both outside the block, with every other AR field at its default.
* ``axi_rready`` comes from a register and can be low for a cycle at a time.
* Up to 576 tile reads and eight mesh bursts can be outstanding.
* The fabric must be able to return one beat in every ``fab_clk`` cycle
  (25.6 GB/s at 800 MHz). The round-trip figures below assume that bandwidth.

The round trip is the time from the AR handshake of a tile read to its R beat
at the ports, under the block's own load. Two limits apply at TAG_ENTRIES 64.
The deadline limit keeps every band on time, and the throughput limit keeps a
band's warp within 36,000 core cycles (BAND_CYCLES with CTRL.bp_off set).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Limit
     - Round trip
     - Source
   * - deadline, every mesh inside the specification's mesh limits
     - 180 fab cycles (225 ns)
     - model, steepest allowed mesh 182 fab cycles (227 ns)
   * - deadline, lens case
     - 376 fab cycles (471 ns)
     - model. The RTL is exact at 450 ns and late at 470 ns (``workload``
       run with ``+under_ns``).
   * - throughput, lens case
     - 158 fab cycles (198 ns)
     - model. The RTL measures 35,172 cycles at 125 ns (``workload``
       run).
   * - throughput, level identity mesh
     - 197 fab cycles (246 ns)
     - model

The fabric requirement for a chip is the deadline limit of 225 ns, and the
throughput limit of the meshes that the chip uses. A mesh at the steepest
allowed geometry is bound by AXI bandwidth. It meets its deadline but takes
about 45,800 cycles a band at any round trip.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 50

   * - Clock
     - Frequency
     - Source
     - Relationship
   * - ``core_clk``
     - 1188 MHz
     - display PLL
     - main clock, twice the 594 MHz pixel clock
   * - ``lnk_clk0`` to ``lnk_clk2``
     - 594 MHz
     - generated in the block
     - ``core_clk`` divided by 2, forwarded on each lane, no sinks inside
   * - ``fab_clk``
     - 800 MHz
     - fabric PLL
     - asynchronous to every other clock
   * - ``reg_clk``
     - 200 MHz
     - always on
     - asynchronous to every other clock
   * - ``scan_clk``
     - 100 MHz
     - test
     - scan shift only

The lane clocks are generated from ``core_clk`` by a divider in each lane and
leave the block as outputs, and the SDC defines each as a generated clock at
its port. Each lane is edge-aligned DDR. Data and clock change on the same
``core_clk`` edge, the clock's high half carries the first unit interval and
the low half the second, and a unit interval is one ``core_clk`` period
(842 ps). The block places every data edge within ±40 ps of its lane clock's
edge at the pins, at SS and FF, and the three lane clocks within 150 ps of
each other. The PHY must therefore set its own sampling point inside each unit
interval. The lane clocks reach their pins within 420 ps of the ``core_clk``
pin.

Setup uncertainty is 25 ps on ``core_clk`` and the lane clocks, and 3% of the
period on the others. Hold uncertainty is 8 ps. The crossings between
``core_clk``, ``fab_clk`` and ``reg_clk`` are all inside the block, so you need
no constraint between these clocks at the chip level beyond declaring them
asynchronous.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Reset
     - Edge
     - Domain
   * - ``core_rst_n``
     - east
     - core domain, including the pipeline, tag table and link
   * - ``fab_rst_n``
     - north
     - AXI side and pose input, and AXI ARESETn
   * - ``reg_rst_n``
     - west
     - register port and configuration

Every reset is active low, asserted asynchronously and released synchronously
inside the block. Each must be held low for at least 100 ns (20 ``reg_clk``
cycles) with every clock running, which is long enough for the reset to reach
the far side of every crossing. No order is required. You can assert the
resets alone or together, in any order and at any time, and the interface's
section "Resets" says what each one alone does. At power-up, assert all three
together for at least 100 ns with the clocks running, then write the
configuration and set CTRL.enable last. Change ``scan_mode`` only while all
three resets are asserted.

Scan
----

Every flop outside the reset synchronizers is in one of 16 scan chains
(``scan_in[15:0]`` to ``scan_out[15:0]``), and no chain mixes clock domains.
``scan_mode`` set to 1 selects ``scan_clk`` at the core, fab and reg clock
roots and holds the reset synchronizers released. ``scan_en`` is the shift
enable and also drives the test enable of every clock gate. ``scan_out`` is 0
while ``scan_mode`` is 0. Tie ``scan_mode`` and ``scan_en`` to 0 in functional
operation. The chains are stitched by the flow after synthesis, so their order
is that of the final netlist. Shift timing is given by the ``shift`` mode SDC
at 100 MHz.

Power
-----

The block has one supply pair, VDD and VSS. Signal routing uses M1 to M7
only, and M8 and M9 carry power from the top. The block's supply pins are on
M9, where the supply bumps land at a 40 um pitch in a checkerboard of VDD and
VSS. The static IR drop limit is 3% of each rail. The block's grid is designed
for 2.5% of it (1.0% in the rails, 1.0% in the straps and vias below M8 and
0.5% in the M8 and M9 mesh), and 0.5% is held in reserve. A chip grid that
feeds the M9 pins through anything but the bumps adds its own drop, which must
fit in that reserve.

For IR analysis, use these macro powers at full rate. They are estimates
because the macros have typical-only models.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each
     - Total
   * - 128 × 64 (tile cache, output FIFO)
     - 14
     - 1.2 mW
     - 16.8 mW
   * - 256 × 64 (basis mesh rows)
     - 4
     - 2.0 mW
     - 8.0 mW
   * - 64 × 256 (band mesh)
     - 2
     - 2.5 mW
     - 5.0 mW

The grid is sized for 100 mW in all (about 143 mA at 0.7 V). The sign-off
run of final_01 read 166 mW on its simulated workload, and a static drop of
7.66% on VDD and 6.06% on VSS against 3%, so the grid and its bump sources
are open items.

Hand-off views
--------------

The Makefile builds the hand-off views from the routed design.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - layout for chip assembly
   * - LEF
     - abstract with pins, blockages and the M9 supply pins
   * - Liberty
     - timing model of the ports at SS and FF
   * - netlist
     - Verilog netlist with scan chains stitched
   * - SPEF
     - extracted parasitics (one set of extraction rules serves SS and FF)
   * - SDC
     - constraints of the ``func`` and ``shift`` modes

``make views`` writes them into ``build/views``. Each Liberty model is written
in a session of its own corner, since with both corners loaded the fast model
takes the slow corner's delays, and from a copy of the final constraints
without ``set_driving_cell``, since the model would otherwise count the clock
port's driving cell into every arc. They were first written from final_01's
routed design, which is not signed off (see the README), so they serve trial
integration only. Views are build products and are not committed.

Open items
----------

The open items are listed in the README and in ``signoff/pending``.
