# Helsingor-WRP

Helsingor-WRP is the beam-racing lens and pupil-swim warp engine of the headset
display processor, one for each eye. Just before the panel scans out each
16-line band of a 2160 x 2160, 120 Hz panel, it warps that band of the eye
buffer through a blend of four calibrated pupil meshes, corrected for the head
pose and pupil position extrapolated to the band's emission time, and sends
the pixels to the display PHY over three DDR lanes. It is one flat block,
`wrp`, in ASAP7 at 1188 MHz, with 20 SRAM macros.

![Routed layout of release 1.4](runs/release_1_4.png)

The picture is the routed database of release 1.4: the twelve tile-cache
banks along the north edge, the basis and band-mesh memories along the south
edge and the output FIFO at the east edge (slate), the red, green and blue
bilinear filters' registers under their own banks, and the link (amber) at
the east edge beside its pins. It is byte for byte release 1.3's picture,
since the ECO's three cells do not show at its scale.

## State

The RTL at this commit is frozen at e7158f8 and carries odd lane parity
itself. Its record is runs/final_05.rst: the bench (12 of 12 runs), coverage
and the mutant check pass on it. **Its layout is not yet signed off.** The
latest database, final_07 (runs/final_07.rst), is final_06's routed database
after three post-route ECO rounds (variant `base-eco-eco-eco`). The sign-off
command fails it on setup alone, by 15.7 ps at SS in `func` on six endpoints
of the tag table (`u_sched.u_tags.reads_out_q[8]` the worst); port skew,
clock slew, hold, DRC and LVS pass. The targets table below gives release
1.4's figures, from the RTL before the mends.

Release 1.4 is commit 5e9d529 (runs/release_1_4.rst): odd lane parity, made
as an ECO on release 1.3's final database (variant `base-eco-parity`) and
judged by its own configuration, `signoff/wrp_parity.toml`. One `make
signoff THREADS=13 ECO_CORES=14` built both from an empty build folder in a
fresh clone of 6c16fdf (247.5 minutes). Both release runs at 5e9d529 gave
SIGNOFF PASS: `signoff/wrp.toml` 29 checks passed and
`signoff/wrp_parity.toml` 30, each with rtl (7 of 7 items) and the record
check (17 of 17 figures equal to `runs/signoff.csv`), so release 1.4 is
signed off. One project target that the sign-off command does not measure is
missed: the `core_clk` insertion, in `signoff/pending`. Its setup and hold
are met in every mode and at every corner (worst setup +0.8 ps at SS, worst
hold +2.1 ps at SS in func and +6.4 ps at FF in shift), and so are the lane
outputs and the clock checks. Its views are built at commit c7a6e5b (`make
views` and `make views VIEWS_OF=parity`, doc/integration.rst).

Each figure below names its run and the commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Band throughput `band_cycles` | at most 36,000 core cycles | 35,174 | bench `test=workload` in the release 1.4 sign-off (patched RTL), 5e9d529 |
| First coordinate to first FIFO write | at most 15 core cycles | 15 (LATENCY register) | bench `test=workload`, ced951a |
| Tile beats a band, lens case | none | 19,703 (model: 19,703) | bench `test=workload`, ced951a |
| Tolerated fabric round trip, lens case, 64 entries | specification: 376 fab cycles (model) | exact at 330 fab cycles, band late at 450 | bench `test=workload`, `test=fabric_over` |
| Bench | every run passes | 18 of 18 on the patched RTL; 24 of 24 gate-level items | release 1.4 sign-off, 5e9d529 |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20 on the patched RTL; 4 survivors listed in tb/README.rst | release 1.4 sign-off, 5e9d529 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.8% of branches on the patched RTL | release 1.4 sign-off, 5e9d529 |
| Fence models | no violation, under 5 minutes a run | 19 runs pass | `make model`, d11ca4d |
| Cells | about 48,000 (estimate) | 78,481 synthesized (patched RTL), 71,722 logic cells | release 1.4 sign-off, 5e9d529 |
| TAG_ENTRIES | 32 to 64, nearest 48,000 cells while keeping the round trip | 64 | the specification, Table size |
| Die outline | at most 41,300 um2 | 255.744 x 161.46 um (41,292 um2) | release 1.4 sign-off, 5e9d529 |
| Utilization | 56% +- 3 | 58.4% routed | `scripts/utilization.py` (release 1.4), 5e9d529 |
| SLVT share | at most 32% of cells | 12.5% of 85,955 cells | `scripts/vt_share.py` (release 1.4), 5e9d529 |
| core_clk skew and insertion | 80 ps, 350 ps | 78.9 ps, 361.5 ps (extracted, SS): insertion missed | `scripts/clock_tree.py` (release 1.4), 5e9d529 |
| Lane clocks | 420 ps, 150 ps between lanes | 394.8 to 396.3 ps, 1.6 ps between lanes (extracted, SS) | `scripts/clock_tree.py` (release 1.4), 5e9d529 |
| Lane data to lane clock at the pins | +-40 ps at SS and FF | -29.9 to +12.2 ps at SS, -12.8 to +7.5 ps at FF | `scripts/link_skew.py` (release 1.4 views), 5e9d529 |
| Setup, every mode and corner | met | met: +0.8 ps at SS in func, lane outputs +2.8 ps | release 1.4 sign-off, 5e9d529 |
| Hold, every mode and corner | met | met: +2.1 ps at SS in func (lane output `lnk_d0[2]`); shift +6.4 ps at FF, its outputs +14.7 ps (`axi_rready`) | release 1.4 sign-off, 5e9d529 |
| Slew and capacitance | Liberty and 320 ps | met | release 1.4 sign-off, 5e9d529 |
| Clock slew | 60 ps | met | release 1.4 sign-off, 5e9d529 |
| Static IR drop | 3% a rail | VDD 2.60%, VSS 2.52% | release 1.4 sign-off, 5e9d529 |
| Power | none (TT, bench workload) | 158.4 mW in sign-off, which counts the macros' Liberty power (98.8 mW) beside the specification's 29.8 mW; 59.6 mW at TT for the chip's budget, 56.3 at SS, 69.3 at FF | release 1.4 sign-off, 5e9d529, and `scripts/power_corners.tcl`, 5e9d529 |
| Routing, DRC and LVS | no violation | none: routing, DRC and LVS pass | release 1.4 sign-off, 5e9d529 |
| Scan chains | 16, shift on the final netlist | 16 of 16 shift, 14,384 scan flops, 680 excepted D pins checked | `scripts/scan_flush.py` (release 1.4), 5e9d529 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on both configurations: wrp-parity 30 passed, wrp 29 passed, each with record 17 of 17 and rtl 7 of 7 | `signoff run --release`, 5e9d529 |

## Building

The project needs these tools on the PATH: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys,
Verilator, Icarus Verilog for the own scan and four-state scripts, and for `make model` the Debian package `rumur`.

    make test        # the bench on the RTL (signoff --only lock,design,bench)
    make model       # the Murphi models of the fence
    make place       # synthesis, floorplan, power grid and placement
    make signoff     # every stage to GDS, three post-route ECO rounds (make eco, each timed with sign-off's
                     # parasitics of its start), the sign-off command on the third round's database
                     # (variant base-eco-eco-eco), the hand-off views and the own scripts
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
own scripts always run.

The test command is `make ci`. It runs the bench, the mutant check and coverage, the
flow through detailed placement without the setup repair that `make place`
adds, `signoff run --early` on the placed database and
`scripts/check_floorplan.py`, which holds the placed design and the flow's
settings to the floorplan and scan rules. Build products go under `build/`.

## RTL freeze

The RTL is frozen at commit e7158f8, `rtl/` and `design.json` as they stand
there, with odd lane parity in `rtl/wrp_link.sv`. After it, an RTL change
needs a reason from a report, a review or a failing test, named in its commit
message, and a new bench, mutant and coverage run.

The odd-parity ECO of release 1.4 (`eco/parity/`, `flow/eco_parity.tcl`,
`signoff/wrp_parity.toml`) stays in the tree outside the build and the
landing checks. It runs at commit c7a6e5b (`make parity-sources`, `make
parity-synth`, `make eco-parity` after `make signoff`).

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
cause. The figures are release 1.4's, and release 1.3's database gives the
same.

- The layout of the RTL frozen at e7158f8 is not signed off. On final_07's
  database (runs/final_07.rst) the sign-off command fails setup by 15.7 ps
  at SS in `func` (six endpoints from `u_sched.u_tags.l2_match_q[15]`). Each
  of the three ECO rounds read its setup met or nearly met with estimates
  for the nets that it changed, and lost 17 to 29 ps once those nets were
  routed and extracted. In the third round the gain at the worst endpoint
  came from one resize and six pin swaps on the two branches of that cone,
  and each swap rewires two nets. The
  next attempt is an ECO round whose repair does not swap pins, so that it
  rewires fewer nets. Until the layout passes, release 1.4's database, from
  the RTL before the mends, is the signed-off one. The views and the own
  scripts of final_07 are in its record.

- The clock tree's insertion (`clock_tree` in `signoff/pending`): 361.5 ps
  against 350 ps, with the skew (78.9 ps) inside 80 ps. Three different
  attempts (the builder's settings, cts_07; buffer and gate changes, cts_08;
  the trim, cts_09 and final_04) have not met it, and the row keeps the best
  figure. The latest registers are the tag table's, behind their clock gates
  near the middle of the die. On final_07's database `scripts/clock_tree.py`
  reads 372.9 ps of insertion and 74.8 ps of skew.
- The check of the final netlist against the RTL (`rtl`) passed in every run
  of releases 1.3 and 1.4 (six runs; in release 1.4's it took 27 to 37
  minutes), but it has given two verdicts on the same files before: it
  failed in the release runs of releases 1.0 and 1.2 after passing in their
  `make signoff` runs. Of the eleven earlier runs whose folders were read,
  eight passed and three failed, every failure in a whole or release run. The
  failing and passing runs on release 1.2's database read the same 45 files
  with the same seed and scripts. In a failing run no point rested on random
  runs, because a difference ends the check before its simulation, and the
  203 RTL registers that synthesis merged or removed were left without a
  partner. The 25 final-netlist registers without a partner
  (`u_coord.u_pixel.pixel_index` among them) keep their names from the RTL
  through synthesis to the final netlist, and no step of the flow clones,
  merges or renames a data register. The check's search for register matches
  stops after 30 minutes of wall clock, which `patience` does not scale, and
  its proof took 32 to 45 minutes beside the other checks in whole runs,
  against 6 to 9 minutes alone, which is the likely cause. The check does
  not log it. In both runs of release 1.3 the whole check took 27 minutes. Nothing fails
  under the former `tool:` row, so it was taken out of `signoff/pending`. The
  equiv check proves the final netlist equal to the synthesized netlist, and
  `scripts/rtl_cosim.py` passes on release 1.2's final netlist, which release
  1.3's equals byte for byte, and, with the patched RTL, on release 1.4's
  (runs/parity_03.rst).
- A second post-route ECO round stopped in the resizer (signal 11 in the
  global router) on every one of five attempts on release 1.0's ECO-routed
  database (runs/eco_03.rst). On final_05's first-round database the second
  round ran through repair and routing (runs/final_05.rst), and `make signoff`
  now runs two rounds; the cause of the earlier stop was not found.

The five mutants that survive the bench are listed, with the argument for
each, in tb/README.rst.

The sign-off command judges everything it measures. The project's own
scripts, run by `make signoff` after it, cover the rest: `scripts/scan_flush.py`
(a shift simulation through all 16 chains on the final netlist),
`scripts/xcheck.py` (a four-state Icarus run in which no control output is
unknown after reset), `scripts/clock_tree.py` (core_clk skew and insertion,
lane-clock insertion, lane-to-lane skew and the link leaf's lead),
`scripts/link_skew.py` (the per-lane data-to-clock report at SS and FF,
written with the hand-off views), `scripts/vt_share.py` and
`scripts/utilization.py`, and `scripts/power_corners.tcl` gives the block's
power at SS, TT and FF on sign-off's workload activity and parasitics with
the macros at the specification's figures. `scripts/rtl_cosim.py` simulates the RTL and a final
netlist side by side in Icarus under the same stimulus (configuration,
memory-like AXI reads, pose samples and register traffic), comparing every
output but `scan_out` and every SRAM input; it is run by hand
(`python3 scripts/rtl_cosim.py NETLIST --work FOLDER`, with `--config
signoff/wrp_parity.toml` for the odd-parity ECO's patched RTL).
