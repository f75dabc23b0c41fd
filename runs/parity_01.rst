parity_01: odd lane parity on release 1.2's database
====================================================

The odd-parity change of ``eco/parity/`` was made at 35473f4 on release 1.2's
final database (variant ``base-eco``) and carried to GDS as the variant
``base-eco-parity``. It is not released. It has not yet run on release 1.3's
database, ``make signoff`` does not run it, and release 1.4 is not built.

.. code-block:: text

    make parity-sources
    make parity-synth
    make eco-parity
    signoff run signoff/wrp_parity.toml --only lock,design,bench,size,equiv,frozen,goals,placement,routing,slack
    signoff run signoff/wrp_parity.toml --only rtl,gatesim

``make eco-parity`` took 10 min 22 s at 2 threads, the first sign-off run
16 minutes and the second 68 minutes.

Cause
-----

The patch inverts bit 11 of each lane word between ``lane_word`` and the
launch flop ``u_link.lnk_dN[5]``. On this netlist no lone inverter gives that
function. In every lane the word flop's value reaches the launch flop through
a NAND2 with ``phase``'s QN, and that NAND2 also drives the word flop's own
hold leg. In lane 0 the path is ``u_link.lane_word[11]`` QN (``_001848_``),
INVx1 ``_130712_``, NAND2x1 ``_130713_`` and the OA21x2 ``_130714_``, whose
output reaches D through a NOR2 with the reset. ``_130713_`` also drives
``_130757_/B``, the hold leg of ``lane_word[11]``. An inverter on the OA21's
B pin would force bit 5 of the second unit interval to 1, because B is 1
while ``phase`` is 1. An inverter after the OA21 would invert both unit
intervals, and one ahead of the NAND2 would change the word flop as well.
``flow/eco_parity.tcl`` tabulates the launch flop's D over every input state
of its cone and rejects every inverter:

.. code-block:: text

    Parity ECO: lane 0, 5 gates between 4 inputs and u_link.lnk_d0[5]$_SDFF_PN0_/D
    Parity ECO: lane 0: no inverter gives the patched function. _130713_ (NAND2x1_ASAP7_75t_R) drives _130714_/B and also _130757_/B, so it is copied with B on _001848_ in place of _068224_

Lanes 1 and 2 read the same, with ``_130709_`` and ``_130705_``.

Fix
---

Each lane gets a copy of its NAND2 (``eco_parity_copy_0`` to ``_2``,
NAND2x1_ASAP7_75t_R). The copy's word input is taken from the word flop's QN
(``_001848_``, ``_001849_``, ``_001850_``), which is the net of opposite
polarity, and it drives the OA21's B pin. The old NAND2 keeps the hold leg
alone. The script checks each lane's edited D against the patched function
over all 16 input states and checks that the old gate drives exactly its
other loads. With the copy's input left on the same-polarity net, the check
stopped the script as it should:

.. code-block:: text

    [ERROR FLW-0937] Parity ECO: lane 0: the edited u_link.lnk_d0[5]$_SDFF_PN0_/D differs from the patched function

The run that was kept:

.. code-block:: text

    Parity ECO: lane 0 patched function holds over 16 input states
    max displacement            0.4 u
    Parity ECO: lane 0 copy eco_parity_copy_0 (NAND2x1_ASAP7_75t_R) at 233.604 37.530 um, driving _130714_/B
    Parity ECO: 3 cells added, 10 nets listed for routing: _001848_ _001849_ _001850_ _001851_ _068219_ _068222_ _068225_ eco_parity_net_0 eco_parity_net_1 eco_parity_net_2
    ECO: 87736 nets held (1749497 shapes), 10 to route, 174 single-pin nets
    ECO: 0 routing violations left
    ECO: wiring of 87736 held nets unchanged, 10 nets routed

The 0.4 um is the legalization move of a new cell. No placed cell moved. The
ten nets are the three copy outputs, the three old NAND2 outputs, the three
word flops' QN and ``phase``'s QN. The detailed router left 12 violations
after its first pass and none after the next.

Function
--------

The bench, the model, mutants and coverage ran on the patched sources, and
gatesim (below) ran the bench on the patched synthesis and the ECO's final
netlist. To see that the patched bench judges the new bit, it was
also built around the frozen RTL (``PARITY_PATCHES=tb`` with another
``PARITY`` folder and a configuration that names it), and the frozen bench
around the patched RTL (``PARITY_PATCHES=rtl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - patched bench, patched RTL
     - 18 of 18 items, ``bench_band_cycles`` 35,174
   * - patched bench, frozen RTL
     - 0 of 12 runs, ``BENCH FAIL link parity error, words 000 000 000`` in
       the first lane clock period after reset
   * - frozen bench, patched RTL
     - 0 of 12 runs, ``BENCH FAIL link parity error, words 800 800 800``
   * - ``model/test_model.py``
     - 28 tests pass on the patched model, 3 fail on the frozen model
       (``test_lane_word``, ``test_idle_word``, ``test_lane_parity_odd``)
   * - mutants
     - 29 of 30 and 17 of 20 in control, with the four survivors of the frozen
       RTL (21, 93, 104, 110). No mutant was drawn on the new inversion.
   * - coverage
     - 99.44% of lines, 98.82% of branches

Sign-off
--------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  frozen       10 of 10 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 511 s
   PASS  slack        48 of 48 items passed, 622 s
   PASS  routing      5 of 5 items passed, 950 s
   PASS  bench        18 of 18 items passed, 953 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PARTIAL wrp-parity (not signed off): 10 passed

   PASS  gatesim      24 of 24 items passed, 3431 s
   FAIL  rtl          3 of 6 items passed, 4067 s
           fail outputs: 1 of 106 outputs differ from the RTL: pose_ready
           fail registers: 2986 of 14519 registers' next states differ from the RTL: u_sched.u_band.pix_band[0], ...
           fail macros: 34 of 2874 macro inputs differ from the RTL: u_xbar.g_bank[9].u_bank.u_macro/raddr_in[0], ...
           note: 25 registers of the final netlist have no partner: u_coord.u_pixel.pixel_index[0], ...

The frozen check found no change in ports, pins, pin order, outline,
placement, clock tree or the V7 to M9 layers. The goals read 3 cells added
and 0 removed, resized or moved, and 10 nets rerouted. Equiv proved the ECO's
netlist equal to the patched synthesis.

The rtl failure has the signature of the ``wrp:rtl`` tool row in
``signoff/pending``. The same 20 registers differ (``pix_band``,
``pix_start``, ``pix_wait_q``, the tag table's ``first_*``, four gray
synchronizers' first stages and ``walk_band``), with ``pose_ready``, the
34 SRAM inputs and ``pixel_index`` without a partner. No register of
``u_link`` differs. One point in it, ``u_link.lane_word[35]``, is left
undecided, as it was in final_04's failing run on the frozen RTL.

The release 1.2 column below is that database under the present
constraints, as recorded at b36d1c7, and its lane pins at FF come from the
timing session described after the table.

.. list-table::
   :header-rows: 1

   * - Figure (extracted)
     - release 1.2
     - parity_01
   * - Synthesized cells
     - 78,408
     - 78,481 (patched RTL)
   * - Placed cells
     - 85,952
     - 85,955
   * - Setup at SS, func
     - +0.8 ps
     - +0.8 ps
   * - Hold, worst of func and shift
     - +2.1 ps (``lnk_d0[2]`` at SS)
     - +2.1 ps (``lnk_d0[2]`` at SS)
   * - Lane outputs at SS, setup and hold
     - +2.8 ps, +2.1 ps
     - +2.8 ps, +2.1 ps
   * - Lane outputs at FF, setup and hold
     - +7.5 ps, +19.2 ps
     - +7.5 ps, +19.2 ps
   * - Router violations
     - 0
     - 0

A timing session on each database, with the functional constraints and the
parasitics that sign-off extracted from it, read all 18 lane data pins the
same before and after at SS and FF. Only the three launch flops' D pins
moved, by less than 5 ps:

.. list-table::
   :header-rows: 1

   * - D pin slack, ps
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``lnk_d0[5]``
     - 315.9 to 316.4
     - 187.3 to 187.1
     - 523.7 to 525.6
     - 135.2 to 135.1
   * - ``lnk_d1[5]``
     - 349.1 to 350.9
     - 170.9 to 171.0
     - 539.0 to 538.0
     - 128.4 to 128.5
   * - ``lnk_d2[5]``
     - 361.6 to 366.3
     - 149.0 to 149.0
     - 545.1 to 548.1
     - 113.5 to 113.5

Not run
-------

These checks were not run on the ECO database: coverage and mutants (run on
the patched RTL instead), structure, crossings, macros, grid, antenna, power,
ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, constrained,
exceptions, rebuilt, levels, faults and record. The own scripts,
``scripts/link_skew.py`` and the hand-off views were not run on it either.
``scripts/rtl_cosim.py`` reads the root's ``design.json`` and needs a change
before it can run on the patched sources. The next step is the same ECO on
release 1.3's database, followed by a whole sign-off run.
