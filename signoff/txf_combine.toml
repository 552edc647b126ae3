include = "signoff/txf_combine.limits.toml"
design = "designs/txf_combine.json"

[files]
synth = "build/txf_combine/results/asap7/txf_combine/base/1_2_yosys.v"
odb = "build/txf_combine/results/asap7/txf_combine/eco_closure/6_final.odb"
gds = "build/txf_combine/results/asap7/txf_combine/eco_closure/6_final.gds"

# Simulated through the top-level bench, which holds the slices' banks
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# Scan chains are stitched by the flow after global placement; the RTL has
# the ports, with scan_out tied low, so they are compared in functional mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains stitched after global placement by the project's scan scripts"

[[mode]]
name = "func"
sdc = ["constraints/txf_combine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txf_combine.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/txf_combine.sdc"]

# Hold credits of the inputs that the top drives from its registers, from
# flat timing of the routed hierarchy (Lucuma-TXF interface, Hold budgets).
# Driver and load come from the entries below.
[[timing.port]]
name = "pass_weight*"
modes = ["func"]
input_ns = [0.020, 0.25]

[[timing.port]]
name = "pass_weight*"
modes = ["shift", "capture"]
input_ns = [0.020, 4.0]

[[timing.port]]
name = "pass_level"
modes = ["func"]
input_ns = [0.040, 0.25]

[[timing.port]]
name = "pass_level"
modes = ["shift", "capture"]
input_ns = [0.040, 4.0]

[[timing.port]]
name = "pass_last"
modes = ["func"]
input_ns = [0.045, 0.25]

[[timing.port]]
name = "pass_last"
modes = ["shift", "capture"]
input_ns = [0.045, 4.0]

[[timing.port]]
name = "pass_blend*"
modes = ["func"]
input_ns = [0.030, 0.25]

[[timing.port]]
name = "pass_blend*"
modes = ["shift", "capture"]
input_ns = [0.030, 4.0]

[[timing.port]]
name = "pass_gates_on"
modes = ["func"]
input_ns = [0.040, 0.25]

[[timing.port]]
name = "pass_gates_on"
modes = ["shift", "capture"]
input_ns = [0.040, 4.0]

# Partition budgets from the top floorplan: a flight across one channel
# leaves 250 ps to the top side, and a slice-to-combine flight 200 ps.
[[timing.port]]
name = "rsum_*"
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.575]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
