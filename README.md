# Helsingor-WRP

Helsingor-WRP is the beam-racing lens and pupil-swim warp engine of the headset
display processor, one for each eye. Just before the panel scans out each
16-line band of a 2160 x 2160, 120 Hz panel, it warps that band of the eye
buffer through a blend of four calibrated pupil meshes, corrected for the head
pose and pupil position extrapolated to the band's emission time, and sends
the pixels to the display PHY over three DDR lanes. It is one flat block,
`wrp`, in ASAP7 at 1188 MHz, with 20 SRAM macros.

![Routed layout of release 1.2](runs/release_1_2.png)

The picture is the routed database of release 1.2: the twelve tile-cache
banks along the north edge, the basis and band-mesh memories along the south
edge and the output FIFO at the east edge (slate), the red, green and blue
bilinear filters' registers under their own banks, and the link (amber) at
the east edge beside its pins.

## State

Release 1.2 is commit 25156d7 (runs/release_1_2.rst). Its database was built
by `make signoff` in a fresh clone of 043f22b, whose flow files are those of
25156d7, and judged there by `signoff run signoff/wrp.toml --release`. The
stages up to the routed database were reused from release 1.1's build, whose
inputs have the same content, and release 1.1 had built them from an empty
folder (runs/release_1_1.rst). The post-route ECO, the sign-off run, the
views and the own scripts ran afresh.

**The block is not signed off.** The release run ended in SIGNOFF FAIL: 27
checks passed, the record check found every figure equal to
`runs/signoff.csv`, and slack and rtl failed, since a release admits no open
item. `make signoff`'s own run on the same database passed rtl.

Setup is met in every mode and at every corner (worst +0.8 ps at SS), and
so are the lane outputs, func hold and the clock checks. Two misses remain,
both in `signoff/pending`. In shift, the 21 lane pins miss output hold by up
to 18.9 ps at FF, because they launch from the link leaf, which leads the
core tree's mean arrival by 62.7 ps so that the lane clocks meet their
420 ps target. The clock tree's insertion is 361.5 ps against 350 ps. The
hand-off views are built from this database (doc/integration.rst).

Each figure below names its run and the commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Band throughput `band_cycles` | at most 36,000 core cycles | 35,174 | bench `test=workload` in the release 1.2 sign-off, 25156d7 |
| First coordinate to first FIFO write | at most 15 core cycles | 15 (LATENCY register) | bench `test=workload`, ced951a |
| Tile beats a band, lens case | none | 19,703 (model: 19,703) | bench `test=workload`, ced951a |
| Tolerated fabric round trip, lens case, 64 entries | specification: 376 fab cycles (model) | exact at 330 fab cycles, band late at 450 | bench `test=workload`, `test=fabric_over` |
| Bench | every run passes | 18 of 18 on the RTL; 24 of 24 gate-level items | release 1.2 sign-off, 25156d7 |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20; 4 survivors listed in tb/README.rst | release 1.2 sign-off, 25156d7 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.8% of branches | release 1.2 sign-off, 25156d7 |
| Fence models | no violation, under 5 minutes a run | 19 runs pass | `make model`, d11ca4d |
| Cells | about 48,000 (estimate) | 78,408 synthesized, 71,651 logic cells | release 1.2 sign-off, 25156d7 (synthesized; logic cells from release 1.1, the same netlist) |
| TAG_ENTRIES | 32 to 64, nearest 48,000 cells while keeping the round trip | 64 | the specification, Table size |
| Die outline | at most 41,300 um2 | 255.744 x 161.46 um (41,292 um2) | release 1.2 sign-off, 25156d7 |
| Utilization | 56% +- 3 | 58.4% routed | `scripts/utilization.py` (release 1.2), 25156d7 |
| SLVT share | at most 32% of cells | 12.5% of 85,952 cells | `scripts/vt_share.py` (release 1.2), 25156d7 |
| core_clk skew and insertion | 80 ps, 350 ps | 78.9 ps, 361.5 ps (extracted, SS): insertion missed | `scripts/clock_tree.py` (release 1.2), 25156d7 |
| Lane clocks | 420 ps, 150 ps between lanes | 394.8 to 396.3 ps, 1.6 ps between lanes (extracted, SS) | `scripts/clock_tree.py` (release 1.2), 25156d7 |
| Lane data to lane clock at the pins | +-40 ps at SS and FF | -29.9 to +12.2 ps at SS, -12.8 to +7.5 ps at FF | `scripts/link_skew.py` (release 1.2 views), 25156d7 |
| Setup, every mode and corner | met | met: +0.8 ps at SS in func, lane outputs +2.8 ps | release 1.2 sign-off, 25156d7 |
| Hold, every mode and corner | met | func met at every corner; shift: the 21 lane pins -18.9 ps at FF, every other path met | release 1.2 sign-off, 25156d7 |
| Slew and capacitance | Liberty and 320 ps | met | release 1.2 sign-off, 25156d7 |
| Clock slew | 60 ps | met | release 1.2 sign-off, 25156d7 |
| Static IR drop | 3% a rail | VDD 2.60%, VSS 2.52% | release 1.2 sign-off, 25156d7 |
| Power | none (TT, bench workload) | 158.4 mW | release 1.2 sign-off, 25156d7 |
| Routing, DRC and LVS | no violation | none: routing, DRC and LVS pass | release 1.2 sign-off, 25156d7 |
| Scan chains | 16, shift on the final netlist | 16 of 16 shift, 14,384 scan flops, 680 excepted D pins checked | `scripts/scan_flush.py` (release 1.2), 25156d7 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 passed; slack (the lane pins' shift hold) and rtl (a `tool:` row) fail, both in `signoff/pending`; make signoff's own run passed rtl | `signoff run --release`, 25156d7 |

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

`make signoff` reuses the stages up to the routed database when a build
folder holds them from inputs of the same content. It hashes the RTL,
`design.json`, `flow/` but the ECO scripts, the installed flow's scripts and
platform, the tools' versions and the pinned thread counts, writes the key
beside the final database, and runs every stage again when the key differs
(`make flow-key` prints it). The ECO, the sign-off runs, the views and the
own scripts always run. Release 1.2 was built so, from release 1.1's stages.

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
cause. The figures are release 1.2's.

- Hold in shift on the 21 lane pins, -18.9 ps at FF. They launch from the
  link leaf, which leads the core tree's mean arrival by 62.7 ps so that the
  lane clocks meet 420 ps, and every port in shift is timed from that mean.
  A cell delay in the leaf gains about 1 ps at FF for 2.7 ps of lane clock at
  SS, and the lane clocks stand at 394.8 to 396.3 ps. Four attempts have
  not met it, the fourth in the link leaf's seven BUFx2 stages
  (runs/cts_09). A delay made of wire, which is the same at SS and
  FF, has not been tried.
- The clock tree's insertion (`clock_tree` in `signoff/pending`): 361.5 ps
  against 350 ps, with the skew (78.9 ps) inside 80 ps. Three different
  attempts (the builder's settings, cts_07; buffer and gate changes, cts_08;
  the trim, cts_09 and final_04) have not met it, and the row keeps the best
  figure.
- The check of the final netlist against the RTL (`rtl`, a `tool:` row): the
  sign-off command gave two verdicts on one database twice, on final_04's and
  on release 1.0's, failing with the same 20 registers and unpartnered names
  each time, while its equiv check proved the final netlist equal to the
  synthesized netlist. It has passed six times and failed three times, the
  last in release 1.2's release run an hour after make signoff's run had
  passed it on the same files. The row gives a note, not a failure, in a run
  where the check passes. `scripts/rtl_cosim.py` stands in for it and passes
  on release 1.2's netlist.
- A second post-route ECO round stops in the resizer (signal 11 in the global
  router) on every one of five attempts on an ECO-routed database
  (runs/eco_03.rst), so the flow runs one round.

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
