# Helsingor-WRP

Helsingor-WRP is the beam-racing lens and pupil-swim warp engine of the headset
display processor, one for each eye. Just before the panel scans out each
16-line band of a 2160 x 2160, 120 Hz panel, it warps that band of the eye
buffer through a blend of four calibrated pupil meshes, corrected for the head
pose and pupil position extrapolated to the band's emission time, and sends
the pixels to the display PHY over three DDR lanes. It is one flat block,
`wrp`, in ASAP7 at 1188 MHz, with 20 SRAM macros.

![Routed layout of release 1.1](runs/release_1_0.png)

The picture is the routed database of release 1.1, which is release 1.0's
(the two pictures came out byte for byte equal, runs/release_1_1.rst):
the twelve tile-cache banks along the north edge, the basis and band-mesh
memories along the south edge and the output FIFO at the east edge (slate),
the red, green and blue bilinear filters' registers under their own banks,
and the link (amber) at the east edge beside its pins.

## State

Release 1.1 is commit bc84e51. Its database was built by one uninterrupted
`make signoff` from an empty build folder in a fresh clone of that commit,
and judged there by `signoff run signoff/wrp.toml --release`. It is release
1.0's database again (runs/release_1_1.rst): release 1.0 (181b2eb) had been
built at an earlier commit and resumed once, and release 1.1 repeats it
cleanly at a commit that holds its record.

**The block is not signed off.** The release run ended in SIGNOFF FAIL: 27
checks passed, and slack and clocks failed, since a release admits no open
item; rtl passed, and the record check found every figure equal to
`runs/signoff.csv`.

`make signoff`'s own sign-off run on the same database ended in SIGNOFF OPEN:
27 checks passed, and slack and clocks were open: everything in them that
failed stands in `signoff/pending` as it was at bc84e51. Setup at SS misses by
30.7 ps on 25 endpoints, hold in shift by up to 27.1 ps at FF on the AXI, pose
and lane outputs and 7.2 ps on one scan input, and clock slew by 3.9 ps at TT
on two fabric-clock sinks; the clock tree misses its own targets by 1.4 ps of
skew and 14.4 ps of insertion. Everything else that the sign-off command
judges passes, the rtl check included in that run (it stands as a `tool:` row,
below). The hand-off views are built from this database (doc/integration.rst).

After release 1.1 the post-route ECO changed (runs/eco_01.rst,
runs/eco_02.rst). Run on the same routed database, it closes the clock slew,
the fabric outputs' and `scan_in[4]`'s hold in shift and the clock tree's
skew, and brings setup to -21.5 ps on 14 endpoints; the lane pins' hold in
shift reads -20.7 ps at FF. These are trial figures from `flow/eco.tcl` as it
stands on main, not a release: the next release is built with it.
`signoff/pending` describes main's flow, with these figures.

Each figure below names its run and the commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Band throughput `band_cycles` | at most 36,000 core cycles | 35,174 | bench `test=workload` in the release 1.1 sign-off, bc84e51 |
| First coordinate to first FIFO write | at most 15 core cycles | 15 (LATENCY register) | bench `test=workload`, ced951a |
| Tile beats a band, lens case | none | 19,703 (model: 19,703) | bench `test=workload`, ced951a |
| Tolerated fabric round trip, lens case, 64 entries | specification: 376 fab cycles (model) | exact at 330 fab cycles, band late at 450 | bench `test=workload`, `test=fabric_over` |
| Bench | every run passes | 18 of 18 on the RTL; 24 of 24 gate-level items | release 1.1 sign-off, bc84e51 |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20; 4 survivors listed in tb/README.rst | release 1.1 sign-off, bc84e51 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.8% of branches | release 1.1 sign-off, bc84e51 |
| Fence models | no violation, under 5 minutes a run | 19 runs pass | `make model`, d11ca4d |
| Cells | about 48,000 (estimate) | 78,408 synthesized, 71,651 logic cells | release 1.1 sign-off, bc84e51 |
| TAG_ENTRIES | 32 to 64, nearest 48,000 cells while keeping the round trip | 64 | the specification, Table size |
| Die outline | at most 41,300 um2 | 255.744 x 161.46 um (41,292 um2) | release 1.1 sign-off, bc84e51 |
| Utilization | 56% +- 3 | 58.4% routed | `scripts/utilization.py` (release 1.1), bc84e51 |
| SLVT share | at most 32% of cells | 12.4% of 85,885 cells | `scripts/vt_share.py` (release 1.1), bc84e51 |
| core_clk skew and insertion | 80 ps, 350 ps | 81.4 ps, 364.4 ps (extracted, SS; trial eco_02: 79.7 ps, 364.0 ps) | `scripts/clock_tree.py` (release 1.1), bc84e51 |
| Lane clocks | 420 ps, 150 ps between lanes | 385.3 to 386.8 ps, 1.5 ps between lanes (extracted, SS) | `scripts/clock_tree.py` (release 1.1), bc84e51 |
| Lane data to lane clock at the pins | +-40 ps at SS and FF | -20.5 to +20.8 ps at SS, -9.9 to +10.0 ps at FF | `scripts/link_skew.py` (release 1.1 views), bc84e51 |
| Setup, every mode and corner | met | -30.7 ps at SS in func on 25 endpoints, TNS -0.22 ns; lane outputs -5.8 ps on 18 of 93 (main's ECO, trial eco_02: -21.5 ps on 14, TNS -0.16 ns) | release 1.1 sign-off, bc84e51 |
| Hold, every mode and corner | met | func met at every corner; shift: outputs -27.1 ps at FF on 59 of 112, -17.2 ps at TT, -0.8 ps at SS; scan_in[4] -7.2 ps at FF (trial eco_02: the 21 lane pins alone, -20.7 ps at FF) | release 1.1 sign-off, bc84e51 |
| Slew and capacitance | Liberty and 320 ps | met | release 1.1 sign-off, bc84e51 |
| Clock slew | 60 ps | 63.9 ps at TT on 2 of 14,480 sinks (trial eco_02: met) | release 1.1 sign-off, bc84e51 |
| Static IR drop | 3% a rail | VDD 2.60%, VSS 2.52% | release 1.1 sign-off, bc84e51 |
| Power | none (TT, bench workload) | 158.3 mW | release 1.1 sign-off, bc84e51 |
| Routing, DRC and LVS | no violation | none: routing, DRC and LVS pass | release 1.1 sign-off, bc84e51 |
| Scan chains | 16, shift on the final netlist | 16 of 16 shift, 14,384 scan flops, 680 excepted D pins checked | `scripts/scan_flush.py` (release 1.1), bc84e51 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 passed; slack and clocks fail (both in `signoff/pending`; make signoff's own run on the database gave SIGNOFF OPEN) | `signoff run --release`, bc84e51 |

## Building

The project needs these tools on the PATH: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys,
Verilator, Icarus Verilog for the own scan and four-state scripts, and for `make model` the Debian package `rumur`.

    make test        # the bench on the RTL (signoff --only lock,design,bench)
    make model       # the Murphi models of the fence
    make place       # synthesis, floorplan, power grid and placement
    make signoff     # every stage to GDS, sign-off's parasitics, the post-route ECO (make eco), the sign-off
                     # command on the ECO's database (variant base-eco), the hand-off views and the own scripts
    make views       # the hand-off views alone, from the final database and a finished sign-off run
    make ci          # the landing checks

`make views` writes `build/views/`: the GDS, a LEF abstract, Liberty timing
models at SS, TT and FF (each written in a session of its own), the netlist
with scan, the SPEF that sign-off extracted at each corner, stand-alone SDCs
for func and shift with the port references written out as numbers, and the
per-lane skew report (`scripts/link_skew.py`). `scripts/check_views.py`
checks them. doc/integration.rst says how to read them.

The test command is `make ci`. It runs the bench, the mutant check and coverage, the
flow through detailed placement without the setup repair that `make place`
adds, `signoff run --early` on the placed database and
`scripts/check_floorplan.py`, which holds the placed design and the flow's
settings to the floorplan and scan rules. Build products go under `build/`.

## RTL freeze

The RTL is frozen at commit f4a66ff ("RTL: re-pipeline the paths that missed
at placement"): `rtl/` and `design.json` as they stand there. After it, an RTL
change needs a reason from a report, a review or a failing test, named in its
commit message, and a new bench, mutant and coverage run. Coverage at the
freeze: 99.4% of lines and 98.8% of branches (`signoff run --only coverage`).
Two changes have come since, each with its reason: the tag table finds its
free entry a cycle ahead (d11ca4d, final_01's setup report), and the scheduler
launches nothing in the cycle that enable falls (9ab9db9, a fault that a probe
of the surviving mutants found; the `late` run now covers it).

## Documents

- doc/spec.rst: the specification, with its floorplan, clocking and derived margins
- doc/interface.rst: ports, registers, memory layouts and link format
- doc/integration.rst: notes for chip integration
- doc/design_review.rst: the review table
- doc/fence_model.rst: the Murphi models
- tb/README.rst: the bench runs and what each covers
- runs/README.rst: the table of runs and their records

## Open items

The items that fail stand in `signoff/pending`, each with its figure and its
cause. The figures are those of main's flow, from the ECO trial eco_02 on
release 1.1's routed database; release 1.1's own are in the targets table.

- Setup at SS, -21.5 ps on 14 endpoints (release 1.1: -30.7 ps on 25), worst
  in the tag table (`l2_match_q[40]` to `reads_out_q[8]`). The post-route
  ECO's repair reads +0.7 ps with estimated wires on the nets that it
  changes; the wires routed for those nets give back the rest. A second ECO
  round on the extracted ECO database is the next step. The lane outputs
  miss setup by 5.8 ps.
- Hold in shift on the 21 lane pins, -20.7 ps at FF: they launch from the
  link leaf, which leads the core tree's mean arrival by 64 ps by design, and
  every port in shift is timed from that mean. Func hold is met at every
  corner, and since the ECO balances the fabric root's scan clock and delays
  the chain head on `scan_in[4]`, so is every other shift hold.
- The clock tree's insertion (`clock_tree` in `signoff/pending`): 364.0 ps
  against 350 ps, with the skew (79.7 ps) now inside 80 ps. Three different
  attempts (the builder's settings, cts_07; buffer and gate changes, cts_08;
  the trim, cts_09 and final_04) have not met it, and the row keeps the best
  figure.
- The check of the final netlist against the RTL (`rtl`, a `tool:` row): the
  sign-off command gave two verdicts on one database twice, on final_04's and
  on release 1.0's, failing with the same 20 registers and unpartnered names
  each time, while its equiv check proved the final netlist equal to the
  synthesized netlist. It has passed five times and failed twice; the row
  gives a note, not a failure, in a run where the check passes.
  `scripts/rtl_cosim.py` stands in for it.

The four mutants that survive the bench are listed, with the argument for
each, in tb/README.rst.

The sign-off command judges everything it measures. The project's own
scripts, run by `make signoff` after it, cover the rest: `scripts/scan_flush.py`
(a shift simulation through all 16 chains on the final netlist),
`scripts/xcheck.py` (a four-state Icarus run in which no control output is
unknown after reset), `scripts/clock_tree.py` (core_clk skew and insertion,
lane-clock insertion, lane-to-lane skew and the link leaf's lead),
`scripts/link_skew.py` (the per-lane data-to-clock report at SS and FF,
written with the hand-off views), `scripts/vt_share.py` and
`scripts/utilization.py`. `scripts/rtl_cosim.py` simulates the RTL and a final
netlist side by side in Icarus under the same stimulus (configuration,
memory-like AXI reads, pose samples and register traffic), comparing every
output but `scan_out` and every SRAM input; it is run by hand
(`python3 scripts/rtl_cosim.py NETLIST --work FOLDER`).
