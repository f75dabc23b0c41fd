include = "signoff/wrp.limits.toml"
design = "design.json"
patience = 4

# The flow's variant to judge: make signoff builds "base" and its four post-route ECO rounds, "base-eco",
# "base-eco-eco", "base-eco-eco-eco" and "base-eco-eco-eco-eco", which sign-off judges; a trial is judged
# with -D variant=NAME
[vars]
variant = "base-eco-eco-eco-eco"

[files]
synth = "build/flow/results/asap7/wrp/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/wrp/$variant/6_final.odb"
gds = "build/flow/results/asap7/wrp/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wrp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wrp_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# Read addresses are 32-byte aligned, and a read is 1 beat (tile) or 12 beats (mesh), so these bits are always
# 0 (the interface, Ports: axi_araddr and axi_arlen)
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_arlen[2]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "32-byte aligned read addresses and burst lengths of 0 or 11 leave these bits at 0"

# Clock-domain crossings (the specification, Crossings and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_fetch.beat_send", "u_fetch.beat_taken", "u_fetch.error_at_fab", "u_fetch.mesh_send", "u_fetch.mesh_taken", "u_fetch.u_fill_fifo.rd_bin[3]", "u_fetch.u_fill_fifo.rd_gray", "u_fetch.u_fill_fifo.wr_bin[3]", "u_fetch.u_fill_fifo.wr_gray", "u_fetch.u_treq_fifo.rd_bin[3]", "u_fetch.u_treq_fifo.rd_gray", "u_fetch.u_treq_fifo.wr_bin[3]", "u_fetch.u_treq_fifo.wr_gray", "u_pose.send", "u_pose.taken", "u_regs.push_ack", "u_regs.push_req", "u_regs.status_ack", "u_regs.status_req"]
reason = "Gray pointers of the two async FIFOs (the top bit of a Gray code is its binary top bit), toggles of the pose, mesh-beat and mesh-request handshakes, the fill error flag, and the request and acknowledge of the configuration push and status sample; each is first sampled in a wrp_sync chain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_first", "u_core_reset.u_second"]
reason = "core reset, asserted asynchronously and released through wrp_reset_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_fab.u_first", "u_core_reset_fab.u_second"]
reason = "core reset on fab_clk for pose_ready alone, asserted asynchronously so that no pose sample is accepted once core_rst_n is low, and released through wrp_reset_sync"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset.u_first", "u_fab_reset.u_second"]
reason = "fabric reset, asserted asynchronously and released through wrp_reset_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.u_first", "u_reg_reset.u_second"]
reason = "register-port reset, asserted asynchronously and released through wrp_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_fetch.u_fill_fifo.wr_alive", "u_fetch.u_treq_fifo.wr_alive", "u_pose.core_live", "u_regs.core_alive"]
reason = "alive bits: each side of a crossing holds the far side's synchronizers in reset while it is itself in reset, so a reset of one side flushes both"

[[crossing]]
scheme = "qualified"
from = ["u_fetch.u_fill_fifo.memory"]
to = ["u_fetch.u_fill_fifo.rd_data"]
reason = "fill-completion FIFO words, read only after the write pointer has crossed in Gray code"

[[crossing]]
scheme = "qualified"
from = ["u_fetch.u_treq_fifo.memory"]
to = ["u_fetch.u_treq_fifo.rd_data"]
reason = "tile-request FIFO words, read only after the write pointer has crossed in Gray code"

[[crossing]]
scheme = "qualified"
from = ["u_pose.hold"]
to = ["u_pose.sample"]
reason = "pose sample held in its slot until the core has taken it, announced by the pose toggle"

[[crossing]]
scheme = "qualified"
from = ["u_fetch.slot_data", "u_fetch.slot_meta"]
to = ["u_fetch.mbeat_data", "u_fetch.mbeat_basis", "u_fetch.mbeat_index", "u_fetch.mbeat_row"]
reason = "mesh beat held in one slot, taken on the synchronized beat toggle"

[[crossing]]
scheme = "qualified"
from = ["u_fetch.mesh_req"]
to = ["u_fetch.ar_addr", "u_fetch.mesh_tag"]
reason = "mesh read request held in one slot, taken on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.regs"]
to = ["u_regs.cfg"]
reason = "configuration registers held while the push request crosses; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_hold"]
to = ["u_regs.status_at_reg"]
reason = "status sample held in the core domain while its request crosses; the register port takes it on the synchronized request"

# In shift the register port tree runs as a clock of its own, generated from scan_clk at its root, so that the
# register port and that tree's scan chain count from its registers (constraints/wrp_shift.sdc says why). It is
# scan_clk itself and takes scan_clk's period and uncertainty.
[[timing.clock]]
name = ["scan_reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# In shift the link leaf runs as a clock of its own as well, generated from scan_clk at the clock pins of the
# lane launch flops and dividers, so that the lane pins count from the leaf that launches them and not from the
# core tree's mean, which the leaf leads on purpose (constraints/wrp_shift.sdc says why). It is scan_clk itself.
[[timing.clock]]
name = ["scan_link_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# The link's launch flops and lane dividers take their own leaf from the core mux, ahead of the tree, so the
# lane clocks reach their pins inside their insertion target (the specification, Clock trees). Each lane is
# timed at its pins against its forwarded clock, which launches from the same leaf, not against the mean.
[[timing.offset]]
name = ["u_link.lnk_d*", "u_link.lane_clock_q*"]
reason = "link leaf tapped at the core mux on purpose; lane data and forwarded clocks share it and are timed against each other at the pins"

# Scan inputs carry nothing in func; 30% of a core_clk period from core_clk holds them there and keeps each
# chain head inside its crossing bound (constraints/wrp_func.sdc says why)
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 30.0]

# Supply feed points: bumps on a 40 um grid centred on the core, a checkerboard of VDD and VSS (the
# specification, Power grid), each a 16 um pad feeding the M9 straps of its rail under it. Generated by
# scripts/bump_sources.py from the floorplan's power grid; run it again if the grid moves.
[power]
sources.VDD = [["M9", 8.160, 15.397], ["M9", 8.160, 20.730], ["M9", 8.160, 26.063], ["M9", 88.160, 15.397], ["M9", 88.160, 20.730], ["M9", 88.160, 26.063], ["M9", 80.160, 15.397], ["M9", 80.160, 20.730], ["M9", 80.160, 26.063], ["M9", 168.160, 15.397], ["M9", 168.160, 20.730], ["M9", 168.160, 26.063], ["M9", 160.160, 15.397], ["M9", 160.160, 20.730], ["M9", 160.160, 26.063], ["M9", 248.160, 15.397], ["M9", 248.160, 20.730], ["M9", 248.160, 26.063], ["M9", 240.160, 15.397], ["M9", 240.160, 20.730], ["M9", 240.160, 26.063], ["M9", 48.160, 55.397], ["M9", 48.160, 60.730], ["M9", 48.160, 66.063], ["M9", 40.160, 55.397], ["M9", 40.160, 60.730], ["M9", 40.160, 66.063], ["M9", 128.160, 55.397], ["M9", 128.160, 60.730], ["M9", 128.160, 66.063], ["M9", 120.160, 55.397], ["M9", 120.160, 60.730], ["M9", 120.160, 66.063], ["M9", 208.160, 55.397], ["M9", 208.160, 60.730], ["M9", 208.160, 66.063], ["M9", 200.160, 55.397], ["M9", 200.160, 60.730], ["M9", 200.160, 66.063], ["M9", 8.160, 95.397], ["M9", 8.160, 100.730], ["M9", 8.160, 106.063], ["M9", 88.160, 95.397], ["M9", 88.160, 100.730], ["M9", 88.160, 106.063], ["M9", 80.160, 95.397], ["M9", 80.160, 100.730], ["M9", 80.160, 106.063], ["M9", 168.160, 95.397], ["M9", 168.160, 100.730], ["M9", 168.160, 106.063], ["M9", 160.160, 95.397], ["M9", 160.160, 100.730], ["M9", 160.160, 106.063], ["M9", 248.160, 95.397], ["M9", 248.160, 100.730], ["M9", 248.160, 106.063], ["M9", 240.160, 95.397], ["M9", 240.160, 100.730], ["M9", 240.160, 106.063], ["M9", 48.160, 135.397], ["M9", 48.160, 140.730], ["M9", 48.160, 146.063], ["M9", 40.160, 135.397], ["M9", 40.160, 140.730], ["M9", 40.160, 146.063], ["M9", 128.160, 135.397], ["M9", 128.160, 140.730], ["M9", 128.160, 146.063], ["M9", 120.160, 135.397], ["M9", 120.160, 140.730], ["M9", 120.160, 146.063], ["M9", 208.160, 135.397], ["M9", 208.160, 140.730], ["M9", 208.160, 146.063], ["M9", 200.160, 135.397], ["M9", 200.160, 140.730], ["M9", 200.160, 146.063]]
sources.VSS = [["M9", 52.160, 15.397], ["M9", 52.160, 20.730], ["M9", 52.160, 26.063], ["M9", 44.160, 15.397], ["M9", 44.160, 20.730], ["M9", 44.160, 26.063], ["M9", 132.160, 15.397], ["M9", 132.160, 20.730], ["M9", 132.160, 26.063], ["M9", 124.160, 15.397], ["M9", 124.160, 20.730], ["M9", 124.160, 26.063], ["M9", 212.160, 15.397], ["M9", 212.160, 20.730], ["M9", 212.160, 26.063], ["M9", 204.160, 15.397], ["M9", 204.160, 20.730], ["M9", 204.160, 26.063], ["M9", 12.160, 55.397], ["M9", 12.160, 60.730], ["M9", 12.160, 66.063], ["M9", 4.160, 55.397], ["M9", 4.160, 60.730], ["M9", 4.160, 66.063], ["M9", 92.160, 55.397], ["M9", 92.160, 60.730], ["M9", 92.160, 66.063], ["M9", 84.160, 55.397], ["M9", 84.160, 60.730], ["M9", 84.160, 66.063], ["M9", 172.160, 55.397], ["M9", 172.160, 60.730], ["M9", 172.160, 66.063], ["M9", 164.160, 55.397], ["M9", 164.160, 60.730], ["M9", 164.160, 66.063], ["M9", 252.160, 55.397], ["M9", 252.160, 60.730], ["M9", 252.160, 66.063], ["M9", 244.160, 55.397], ["M9", 244.160, 60.730], ["M9", 244.160, 66.063], ["M9", 52.160, 95.397], ["M9", 52.160, 100.730], ["M9", 52.160, 106.063], ["M9", 44.160, 95.397], ["M9", 44.160, 100.730], ["M9", 44.160, 106.063], ["M9", 132.160, 95.397], ["M9", 132.160, 100.730], ["M9", 132.160, 106.063], ["M9", 124.160, 95.397], ["M9", 124.160, 100.730], ["M9", 124.160, 106.063], ["M9", 212.160, 95.397], ["M9", 212.160, 100.730], ["M9", 212.160, 106.063], ["M9", 204.160, 95.397], ["M9", 204.160, 100.730], ["M9", 204.160, 106.063], ["M9", 12.160, 135.397], ["M9", 12.160, 140.730], ["M9", 12.160, 146.063], ["M9", 4.160, 135.397], ["M9", 4.160, 140.730], ["M9", 4.160, 146.063], ["M9", 92.160, 135.397], ["M9", 92.160, 140.730], ["M9", 92.160, 146.063], ["M9", 84.160, 135.397], ["M9", 84.160, 140.730], ["M9", 84.160, 146.063], ["M9", 172.160, 135.397], ["M9", 172.160, 140.730], ["M9", 172.160, 146.063], ["M9", 164.160, 135.397], ["M9", 164.160, 140.730], ["M9", 164.160, 146.063], ["M9", 252.160, 135.397], ["M9", 252.160, 140.730], ["M9", 252.160, 146.063], ["M9", 244.160, 135.397], ["M9", 244.160, 140.730], ["M9", 244.160, 146.063]]
