include = ["signoff/royan_crf.limits.toml", "signoff/royan_crf.sources.toml"]
design = "design.json"
patience = 4

[vars]
flow = "build/flow"                    # the flow's work folder
variant = "base"                       # the flow variant that holds the layout (eco after the timing ECO)
final = "6_final"                      # the database and GDS that are signed off

[files]
synth = "$flow/results/asap7/royan_crf/base/1_2_yosys.v"
odb = "$flow/results/asap7/royan_crf/$variant/$final.odb"
gds = "$flow/results/asap7/royan_crf/$variant/$final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# PORTS
# Budgets of the ports that the specification gives no figure for, and the
# driver and load of every port.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.424]                # leaves the same control block as the west stream

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]                  # half the 100 MHz shift period
output_ns = [0.0, 5.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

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

# RELEASE 1.1
# Power and margin taken back from release 1.0 with the same function,
# ports, outline, RAMs, clock and limits.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "clock_power_mw"
max = 6.4                              # 15% under release 1.0's 7.57 mW

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 23.0                             # 5% under release 1.0's 24.18 mW

[[goal]]
figure = "port_skew_ns"
max = 0.025

[[goal]]
figure = "cell_leakage_mw"
value = "leakage_power_mw - 1.03"      # the RAMs' leakage at TT

# DRAIN-ORDER RUN
# The bench holds at most twelve runs, all taken. The drain-order run
# (+test=chain) runs on the same bench under a top of its own, for the
# coverage and mutant checks; make bench-chain and make bench-lanes5 run it
# at four and five lanes in CI.
[[extra_bench]]
top = "royan_crf_chain_tb"
files = ["tb/royan_crf_chain_tb.sv", "tb/royan_crf_tb.sv"]
plusargs = ["+test=chain"]
