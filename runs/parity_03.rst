parity_03: the parity ECO's whole sign-off on release 1.3's database
====================================================================

The database of parity_02 (release 1.3's final database with the parity ECO,
variant ``base-eco-parity``) was judged by the whole sign-off of its own
configuration, with ``--record``, in a clone of 400e2f2 on release 1.3's
build folder, beside the first two hours of release 1.4's build:

.. code-block:: text

    signoff run signoff/wrp_parity.toml --record -j 6 --out build/signoff/parity-rec

It took 50 minutes and gave SIGNOFF PASS (signoff 1.6d):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  design       14 of 14 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 209 s
   PASS  frozen       10 of 10 items passed, 233 s
   PASS  crossings    14 of 14 items passed, 246 s
   PASS  bench        18 of 18 items passed, 265 s
   PASS  coverage     3 of 3 items passed, 285 s
   PASS  parasitics   3 of 3 items passed, 316 s
   PASS  electrical   13 of 13 items passed, 317 s
   PASS  slack        48 of 48 items passed, 325 s
   PASS  corners      11 of 11 items passed, 329 s
   PASS  lvs          7 of 7 items passed, 401 s
   PASS  macros       15 of 15 items passed, 1095 s
   PASS  constrained  19 of 19 items passed, 1234 s
   PASS  exceptions   3 of 3 items passed, 1234 s
   PASS  clocks       19 of 19 items passed, 1234 s
   PASS  sdc          25 of 25 items passed, 1234 s
   PASS  power        6 of 6 items passed, 1451 s
   PASS  ir           2 of 2 items passed, 1654 s
   PASS  routing      5 of 5 items passed, 1741 s
   PASS  gatesim      24 of 24 items passed, 2404 s
   PASS  drc          3 of 3 items passed, 2442 s
   PASS  mutants      2 of 2 items passed, 2660 s
   PASS  rtl          7 of 7 items passed, 3025 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wrp-parity: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutant check's four survivors are the four of the frozen RTL, listed in
tb/README.rst, and none lies in the changed logic. The rtl check's proof left
61 of 47,040 compare points on 20,000 random cycles, all in the blend sums.
The 15 figures that it wrote under ``wrp-parity`` in ``runs/signoff.csv``
equal release 1.3's but for the cell area (13,053.2 against 13,052.9 um2),
the synthesized cells (78,481 against 78,408, from the patched RTL's own
synthesis) and the wire length (697,782 against 697,781 um).

The views of the same database were built by ``make views VIEWS_OF=parity``
with ``PARITY_SIGNOFF_OUT`` at parity_02's sign-off folder, at 6c16fdf, and
passed ``scripts/check_views.py``. Against release 1.3's views the LEF and the
``func`` SDC are the same, the ``shift`` SDC holds the same lines in another
order, the timing models' area grows by 0.264 um2 and the setup and hold of
``scan_in[9]`` move by 0.002 ps, and the netlist gains the three NAND2x1 cells
and their nets. ``scripts/link_skew.py`` gave PASS, -29.9 to +12.2 ps, as for
release 1.3.

``scripts/rtl_cosim.py`` now takes the configuration whose RTL it simulates.
With ``--config signoff/wrp_parity.toml`` it passed on this database's final
netlist (16,703 core cycles, 4 bands, 3,692 lit link pixels, no mismatch,
420 s). With ``--config signoff/wrp.toml``, the frozen RTL against the same
netlist, it failed with 24,591 mismatched output samples. Each of the 20 that it
prints differs in bit 5 of a lane alone (``lnk_dN[5]``), which carries the
parity bit in the first unit interval.
