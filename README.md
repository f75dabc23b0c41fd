# Helsingor-WRP

Helsingor-WRP is the beam-racing lens and pupil-swim warp engine of the headset
display processor, one for each eye. Just before the panel scans out each
16-line band of a 2160 x 2160, 120 Hz panel, it warps that band of the eye
buffer through a blend of four calibrated pupil meshes, corrected for the head
pose and pupil position extrapolated to the band's emission time, and sends
the pixels to the display PHY over three DDR lanes. It is one flat block,
`wrp`, in ASAP7 at 1188 MHz, with 20 SRAM macros.

![Routed layout of release 1.0](runs/release_1_0.png)

The picture is the routed database of release 1.0 (runs/release_1_0.rst):
the twelve tile-cache banks along the north edge, the basis and band-mesh
memories along the south edge and the output FIFO at the east edge (slate),
the red, green and blue bilinear filters' registers under their own banks,
and the link (amber) at the east edge beside its pins.

## State

Release 1.0 is commit 181b2eb. Its database was built by one `make signoff`
in a fresh clone (the flow at 0e968d7, whose flow files 181b2eb keeps; the
run was resumed once after a fix to the ECO step, runs/release_1_0.rst) and
judged by `signoff run signoff/wrp.toml --release` at 181b2eb.

**The block is not signed off.** The release run ended in SIGNOFF FAIL (26 passed; failed: rtl, slack, clocks).
Setup at SS misses by 30.7 ps on 25 endpoints, hold in shift by up to
27.1 ps at FF on the AXI, pose and lane outputs and 7.2 ps on one
scan input, and clock slew by 3.9 ps at TT on two fabric-clock sinks. Each
stands in `signoff/pending` with its figure and cause, and so does the clock
tree, which misses its own targets by 1.4 ps of skew and 14.4 ps of
insertion. The check of the final netlist against the RTL passed on this
database in `make signoff`'s run and failed in the release run on the same
files. It stands in `signoff/pending` as a `tool:` row, and the own
`scripts/rtl_cosim.py` (the RTL and the final netlist in lockstep) stands in
for it and passes. The tool row was added after the release run (33e9a77).
Everything else that the sign-off command judges passes: the bench and its mutants and coverage, the
gate-level bench, the equivalence of the final netlist with the synthesized
netlist, crossings, structure, routing, DRC, LVS, data slew
and capacitance, IR drop, power and the constraints' checks. The hand-off
views are built from this database (doc/integration.rst).

Each figure below names its run and the commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Band throughput `band_cycles` | at most 36,000 core cycles | 35,174 | bench `test=workload` in the release sign-off, 181b2eb |
| First coordinate to first FIFO write | at most 15 core cycles | 15 (LATENCY register) | bench `test=workload`, ced951a |
| Tile beats a band, lens case | none | 19,703 (model: 19,703) | bench `test=workload`, ced951a |
| Tolerated fabric round trip, lens case, 64 entries | specification: 376 fab cycles (model) | exact at 330 fab cycles, band late at 450 | bench `test=workload`, `test=fabric_over` |
| Bench | every run passes | 18 of 18 on the RTL; 24 of 24 gate-level items | release sign-off, 181b2eb |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20; 4 survivors listed in tb/README.rst | release sign-off, 181b2eb |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.8% of branches | release sign-off, 181b2eb |
| Fence models | no violation, under 5 minutes a run | 19 runs pass | `make model`, d11ca4d |
| Cells | about 48,000 (estimate) | 78,408 synthesized, 71,651 logic cells | release sign-off, 181b2eb |
| TAG_ENTRIES | 32 to 64, nearest 48,000 cells while keeping the round trip | 64 | the specification, Table size |
| Die outline | at most 41,300 um2 | 255.744 x 161.46 um (41,292 um2) | release sign-off, 181b2eb |
| Utilization | 56% +- 3 | 58.4% routed | `scripts/utilization.py` (release), 0e968d7 |
| SLVT share | at most 32% of cells | 12.4% of 85,885 cells | `scripts/vt_share.py` (release), 0e968d7 |
| core_clk skew and insertion | 80 ps, 350 ps | 81.4 ps, 364.4 ps (extracted, SS) | `scripts/clock_tree.py` (release), 0e968d7 |
| Lane clocks | 420 ps, 150 ps between lanes | 385.3 to 386.8 ps, 1.5 ps between lanes (extracted, SS) | `scripts/clock_tree.py` (release), 0e968d7 |
| Lane data to lane clock at the pins | +-40 ps at SS and FF | -20.5 to +20.8 ps at SS, -9.9 to +10.0 ps at FF | `scripts/link_skew.py` (release views), 0e968d7 |
| Setup, every mode and corner | met | -30.7 ps at SS in func on 25 endpoints, TNS -0.22 ns; lane outputs -5.8 ps on 18 of 93 | release sign-off, 181b2eb |
| Hold, every mode and corner | met | func met at every corner; shift: outputs -27.1 ps at FF on 59 of 112, -17.2 ps at TT, -0.8 ps at SS; scan_in[4] -7.2 ps at FF | release sign-off, 181b2eb |
| Slew and capacitance | Liberty and 320 ps | met | release sign-off, 181b2eb |
| Clock slew | 60 ps | 63.9 ps at TT on 2 of 14,480 sinks | release sign-off, 181b2eb |
| Static IR drop | 3% a rail | VDD 2.60%, VSS 2.52% | release sign-off, 181b2eb |
| Power | none (TT, bench workload) | 158.3 mW | release sign-off, 181b2eb |
| Routing, DRC and LVS | no violation | none: routing, DRC and LVS pass | release sign-off, 181b2eb |
| Scan chains | 16, shift on the final netlist | 16 of 16 shift, 14,384 scan flops, 680 excepted D pins checked | `scripts/scan_flush.py` (release), 0e968d7 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; rtl (a tool row: it passed on the same database in the run before), slack and clocks fail | `signoff run --release`, 181b2eb |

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

The items that fail stand in `signoff/pending`, each with its figure from
release 1.0 and its cause:

- Setup at SS, -30.7 ps on 25 endpoints, worst in the tag table
  (`l2_match_q[52]` to `reads_out_q[8]`). The post-route ECO repaired that
  path to +0.3 ps with the parasitics extracted before it, which cannot hold
  the wires of the nets that it rewires; once those were routed and extracted
  the path read -30.7 ps again. The lane outputs miss setup by 5.8 ps.
- Hold in shift: the register-port, fabric and lane outputs by up to
  27.1 ps at FF (timed from the mean scan_clk arrival), and the chain head on
  `scan_in[4]` by 7.2 ps. Func hold is met at every corner.
- Clock slew 63.9 ps at TT on two fabric-clock sinks behind one gate's buffer,
  which the ECO upsized; the wire to the two sinks sets the slew.
- The clock tree's own targets (`clock_tree` in `signoff/pending`, below in the
  targets table): three different attempts (the builder's settings, cts_07;
  buffer and gate changes, cts_08; the trim, cts_09 and final_04) have not
  met both skew and insertion, and the row keeps the best figure.

- The check of the final netlist against the RTL (`rtl`, a `tool:` row): the
  sign-off command gave two verdicts on one database twice, on final_04's and
  on release 1.0's, failing with the same 20 registers and unpartnered names
  each time, while its equiv check proved the final netlist equal to the
  synthesized netlist. `scripts/rtl_cosim.py` stands in for it. A run in
  which the check passes reports the row as stale.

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
