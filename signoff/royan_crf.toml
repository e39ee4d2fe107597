include = "signoff/royan_crf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/royan_crf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/royan_crf/base/6_final.odb"
gds = "build/flow/results/asap7/royan_crf/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# POWER
[power]
workload = "test=workload"
