parity_02: odd lane parity on release 1.3's database
====================================================

The parity ECO of parity_01 was run again, unchanged, on release 1.3's
final database (variant ``base-eco``, built by ``make signoff`` from an
empty folder, runs/release_1_3.rst), in a clone of 3738fef on that build
folder. It is not released: release 1.4 will be built from an empty folder
with the ECO in ``make signoff``.

.. code-block:: text

    make parity-sources
    make parity-synth PARITY_CORES=4
    make eco-parity PARITY_CORES=4
    signoff run signoff/wrp_parity.toml --only lock,design,bench,size,equiv,frozen,goals,placement,routing,slack -j 4 --out build/signoff/parity-13

The four steps took 23 minutes (19:47:55 to 20:11:12). Release 1.3's netlist
equals release 1.2's, and the script made the same change, found the same way:

.. code-block:: text

   Parity ECO: lane 0: no inverter gives the patched function. _130713_ (NAND2x1_ASAP7_75t_R) drives _130714_/B and also _130757_/B, so it is copied with B on _001848_ in place of _068224_
   Parity ECO: lane 0 patched function holds over 16 input states
   Parity ECO: lane 0 copy eco_parity_copy_0 (NAND2x1_ASAP7_75t_R) at 233.604 37.530 um, driving _130714_/B
   Parity ECO: 3 cells added, 10 nets listed for routing: _001848_ _001849_ _001850_ _001851_ _068219_ _068222_ _068225_ eco_parity_net_0 eco_parity_net_1 eco_parity_net_2
   ECO: 0 routing violations left
   ECO: wiring of 87736 held nets unchanged, 10 nets routed

Lanes 1 and 2 read the same, with ``_130709_`` and ``_130705_``.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  frozen       10 of 10 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  slack        48 of 48 items passed, 319 s
   PASS  bench        18 of 18 items passed, 465 s
   PASS  routing      5 of 5 items passed, 514 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PARTIAL wrp-parity (not signed off): 10 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - goal
     - release 1.3's database with the ECO
   * - cells added, removed, resized, moved
     - 3, 0, 0, 0
     - 3, 0, 0, 0
   * - nets rerouted
     - at most 10
     - 10
   * - setup, worst (SS, func)
     - met
     - +0.8 ps, as in release 1.3
   * - hold, worst
     - met
     - +2.1 ps, as in release 1.3

Not run on this database: rtl, gatesim, coverage, mutants, structure,
crossings, macros, grid, power, ir, drc, lvs, corners, parasitics, clocks,
electrical, sdc, constrained, exceptions, the record and the release bars,
the views, the link report and the own scripts. ``scripts/rtl_cosim.py``
cannot yet judge the patched variant.
