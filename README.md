# Helsingor-WRP

Helsingor-WRP is the beam-racing lens and pupil-swim warp engine of the headset
display processor, one for each eye. Just before the panel scans out each
16-line band of a 2160 x 2160, 120 Hz panel, it warps that band of the eye
buffer through a blend of four calibrated pupil meshes, corrected for the head
pose and pupil position extrapolated to the band's emission time, and sends
the pixels to the display PHY over three DDR lanes. It is one flat block,
`wrp`, in ASAP7 at 1188 MHz, with 20 SRAM macros.

![Routed layout of final_03](runs/final_03.png)

The picture is the routed database of run final_03 (runs/final_03.rst): the
twelve tile-cache banks along the north edge, the basis and band-mesh
memories along the south edge and the output FIFO at the east edge (slate),
the red, green and blue bilinear filters' registers under their own banks,
and the link (amber) at the east edge beside its pins.

## State

The block is not signed off. The RTL of every unit, its bench, the fence's
Murphi models, the specification and the flow to GDS are in place. The third
full pass, final_03, went from synthesis through the clock tree (scan chains
ordered by clock arrival), repair after the tree and after global routing,
detailed routing to no violation, extraction and the GDS, and had a whole
sign-off run in func and shift at SS, TT and FF (runs/final_03.rst). Routing,
DRC, LVS, IR drop, the gate-level bench and every logic check pass; slack,
electrical and clocks stay open, each in `signoff/pending` with its figure and
cause, as do the own clock-tree and utilization targets. The post-route ECO
stage (`make eco`, part of `make signoff`) repaired final_03's routed database
to +0.02 ps of setup and -7.0 ps of hold with sign-off's parasitics, but its
reroute (a whole-design pass, 6,444 violations after the first) did not finish
in this session, so no figure below comes from it.

The fourth pass, final_04, took final_03's placement through a trimmed
core_clk tree (runs/cts_09, runs/final_04): the clock gates drive their own
registers, the builder's gate buffers, delay buffers and dummy loads come out,
and the link leaf is delayed to a lead of about 50 ps for the lane pins' hold
in shift. It routed to no violation in seven passes and had a whole sign-off
run. Against final_03, setup at SS went from -47.4 to -35.0 ps, func hold
from -5.6 to -1.0 ps, the shift output hold from -149.1 ps at SS to -13.2 ps
at FF, the clock tree from 127.3/437.4 ps to 94.2/372.1 ps, and utilization
from 59.6% to 58.4%, inside its target. Its sign-off verdict is SIGNOFF FAIL: the
check of the final netlist against the RTL failed (20 registers' next states
differ and 2,987 are unmatched, where final_03 passed; the gate-level bench
passes on the same netlist, and the cause is not found), the structure check
failed on 29 tree dummy loads that the flow left disconnected, which the flow
now removes, and the post-route ECO did not run on it. The targets below are final_04's where
it was measured. Each
figure names the run and the commit that made it (final_03: the flow at
8d8f52b; the bench figures at the commit given).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Band throughput `band_cycles` | at most 36,000 core cycles | 35,174 | bench `test=workload`, sign-off of final_02, ced951a |
| First coordinate to first FIFO write | at most 15 core cycles | 15 (LATENCY register) | bench `test=workload`, ced951a |
| Tile beats a band, lens case | none | 19,703 (model: 19,703) | bench `test=workload`, ced951a |
| Tolerated fabric round trip, lens case, 64 entries | specification: 376 fab cycles (model) | exact at 330 fab cycles, band late at 450 | bench `test=workload`, `test=fabric_over` |
| Bench | every run passes | 18 of 18 on the RTL; 24 of 24 gate-level items | sign-off of final_03, 6ca0b09 |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20; 4 survivors listed in tb/README.rst | sign-off of final_03, 6ca0b09 |
| Fence models | no violation, under 5 minutes a run | 19 runs pass | `make model`, d11ca4d |
| Cells | about 48,000 (estimate) | 78,052 synthesised, 64,052 without buffers, inverters and ties | synth_03 |
| TAG_ENTRIES | 32 to 64, nearest 48,000 cells while keeping the round trip | 64 | the specification, Table size |
| Die outline | at most 41,300 um2 | 255.744 x 161.46 um (41,292 um2) | final_03, 8d8f52b |
| Utilization | 56% +- 3 | 58.4% routed | `scripts/utilization.py` (final_04), 60c1b11 |
| SLVT share | at most 32% of cells | 12.4% of 85,756 cells | `scripts/vt_share.py` (final_04), 60c1b11 |
| core_clk skew and insertion | 80 ps, 350 ps | 94.2 ps, 372.1 ps (extracted, SS) | `scripts/clock_tree.py` (final_04), 60c1b11 |
| Lane clocks | 420 ps, 150 ps between lanes | 385.2 to 386.8 ps, 1.6 ps between lanes (extracted, SS) | `scripts/clock_tree.py` (final_04), 60c1b11 |
| Setup, every mode and corner | met | -35.0 ps at SS in func, 58 endpoints, TNS -0.58 ns; lane outputs -5.3 ps | `signoff run` (final_04), 60c1b11 |
| Hold, every mode and corner | met | func -1.0 ps at FF on 1 endpoint; shift: outputs -13.2 ps at FF on 47 of 112 (met at SS), one chain head -7.0 ps at FF | `signoff run` (final_04), 60c1b11 |
| Static IR drop | 3% a rail | VDD 2.60%, VSS 2.52% | `signoff run` (final_04), 60c1b11 |
| Routing, DRC and LVS | no violation | none: the router's seven passes ended at 0, routing, DRC and LVS pass | `signoff run` (final_04), 60c1b11 |
| Scan chains | 16, shift on the final netlist | 16 of 16 shift, 14,384 scan flops (ordered by clock arrival), 680 excepted D pins checked | `scripts/scan_flush.py` (final_04), 60c1b11 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.8% of branches | sign-off of final_03, 6ca0b09 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: rtl fails (20 registers' next states, 2,987 unmatched, pose_ready; cause not found, final_03 passed it), structure on 29 tree dummy loads left disconnected (the flow now removes them), record against final_03's figures; slack, electrical and clocks open (in `signoff/pending`); routing, DRC, LVS, IR and gatesim (24 of 24) pass | `signoff run` (final_04), 60c1b11 |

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
final_03 and its cause:

- Setup at SS, -47.4 ps on 128 endpoints: a launch behind a clock gate and its
  two buffer levels, captured on the register tree, which the clock tree puts
  up to 100 ps apart. The lane outputs miss setup by 5.7 ps.
- Hold: -5.6 ps at FF on 7 endpoints in func; in shift, one chain head
  (-0.3 ps at TT) and the lane pins (-149.1 ps at SS). The lane pins lead the
  mean scan_clk arrival because the link leaf leads the tree on purpose, so that
  the lane clocks reach their pins inside 420 ps; sign-off counts shift ports
  from the mean and refused a reference at the link leaf. Counting from the
  mean (final_02), a reference at the link leaf (refused by the sdc check) and
  a longer link leaf (the second leaf buffer, lead 312 ps) have each been
  tried; the lead can shrink to what shift hold needs only once the tree meets
  its insertion target.
- Slew: 20 pins up to 8 ps over 320 ps at SS, and clock slew 63.2 ps at TT on
  two sinks of one leaf.
- The clock tree: skew 127.3 ps and insertion 437.4 ps against 80 and 350.
  Fifteen trials (runs/cts_07.rst, runs/cts_08.rst) have not met them; cts_08
  locates the rest in the register tree's two balancing delay buffers (80 ps),
  its level-3 branches (61 ps apart) and the two buffer levels behind every
  clock gate, which the next tree takes out.
- Utilization 59.6% against 56% +- 3; the clock gates' buffer levels hold
  514 um2 of it (about 1.3 points).

The post-route ECO, which repairs setup, hold and slew with sign-off's own
parasitics, is in `make signoff`; on final_03's database its repair reached
+0.02 ps of setup and -7.0 ps of hold before the reroute, which has not finished. The
four mutants that survive the bench are listed, with the argument for each, in
tb/README.rst.

The sign-off command judges everything it measures. The project's own
scripts, run by `make signoff` after it, cover the rest: `scripts/scan_flush.py`
(a shift simulation through all 16 chains on the final netlist),
`scripts/xcheck.py` (a four-state Icarus run in which no control output is
unknown after reset), `scripts/clock_tree.py` (core_clk skew and insertion,
lane-clock insertion, lane-to-lane skew and the link leaf's lead),
`scripts/link_skew.py` (the per-lane data-to-clock report at SS and FF,
written with the hand-off views),
`scripts/vt_share.py` and `scripts/utilization.py`.
