include = "signoff/wrp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/wrp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wrp/base/6_final.odb"
gds = "build/flow/results/asap7/wrp/base/6_final.gds"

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

# Scan inputs carry nothing in func; the west edge's register-port budget holds them there
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 50.0]
