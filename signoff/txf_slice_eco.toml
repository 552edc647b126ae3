# Slice with the rounding ECO: the routed base database edited by
# eco/rounding/txf_slice.tcl, against the patched sources that make eco-tree
# writes into build/eco/tree
name = "txf_slice-eco"
include = "signoff/txf_slice.limits.toml"
design = "designs/txf_slice_eco.json"

[files]
synth = "build/txf_slice/results/asap7/txf_slice/eco_rounding/1_2_yosys.v"
odb = "build/txf_slice/results/asap7/txf_slice/eco_rounding/6_final.odb"
gds = "build/txf_slice/results/asap7/txf_slice/eco_rounding/6_final.gds"

# The ECO edits logic only: the outline, pins, ports and clock tree stay as
# signed off in the base database.
[frozen]
start = "build/txf_slice/results/asap7/txf_slice/base/6_final.odb"
keep = ["ports", "pins", "outline", "clock_tree"]

[[goal]]
figure = "cells_added_or_moved"
value = "cells_added + cells_moved"
max = 250

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[extra_bench]]
top = "txf_slice_tb"
files = ["build/eco/tree/tb/txf_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Scan chains are stitched by the flow after global placement; the RTL has
# the ports, with scan_out tied low, so they are compared in functional mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains stitched after global placement by the project's scan scripts"

[[mode]]
name = "func"
sdc = ["constraints/txf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txf_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/txf_slice.sdc"]

# Hold credits of the inputs that the top drives from its registers, from
# flat timing of the routed hierarchy (Lucuma-TXF interface, Hold budgets).
# Driver and load come from the entries below.
[[timing.port]]
name = "cmd_valid"
modes = ["func"]
input_ns = [0.075, 0.25]

[[timing.port]]
name = "cmd_valid"
modes = ["shift", "capture"]
input_ns = [0.075, 4.0]

[[timing.port]]
name = "cmd_read*"
modes = ["func"]
input_ns = [0.015, 0.25]

[[timing.port]]
name = "cmd_read*"
modes = ["shift", "capture"]
input_ns = [0.015, 4.0]

[[timing.port]]
name = "cmd_addr*"
modes = ["func"]
input_ns = [0.045, 0.25]

[[timing.port]]
name = "cmd_addr*"
modes = ["shift", "capture"]
input_ns = [0.045, 4.0]

[[timing.port]]
name = "cmd_tap_bank*"
modes = ["func"]
input_ns = [0.065, 0.25]

[[timing.port]]
name = "cmd_tap_bank*"
modes = ["shift", "capture"]
input_ns = [0.065, 4.0]

[[timing.port]]
name = "cmd_weight*"
modes = ["func"]
input_ns = [0.045, 0.25]

[[timing.port]]
name = "cmd_weight*"
modes = ["shift", "capture"]
input_ns = [0.045, 4.0]

[[timing.port]]
name = "cmd_format"
modes = ["func"]
input_ns = [0.070, 0.25]

[[timing.port]]
name = "cmd_format"
modes = ["shift", "capture"]
input_ns = [0.070, 4.0]

[[timing.port]]
name = "cmd_carry"
modes = ["func"]
input_ns = [0.075, 0.25]

[[timing.port]]
name = "cmd_carry"
modes = ["shift", "capture"]
input_ns = [0.075, 4.0]

[[timing.port]]
name = "cmd_gates_on"
modes = ["func"]
input_ns = [0.080, 0.25]

[[timing.port]]
name = "cmd_gates_on"
modes = ["shift", "capture"]
input_ns = [0.080, 4.0]

[[timing.port]]
name = "fill_valid"
modes = ["func"]
input_ns = [0.065, 0.25]

[[timing.port]]
name = "fill_valid"
modes = ["shift", "capture"]
input_ns = [0.065, 4.0]

[[timing.port]]
name = "fill_slot*"
modes = ["func"]
input_ns = [0.030, 0.25]

[[timing.port]]
name = "fill_slot*"
modes = ["shift", "capture"]
input_ns = [0.030, 4.0]

[[timing.port]]
name = "fill_data*"
modes = ["func"]
input_ns = [0.030, 0.25]

[[timing.port]]
name = "fill_data*"
modes = ["shift", "capture"]
input_ns = [0.030, 4.0]

# Partition budgets from the top floorplan: a flight across one channel
# leaves 250 ps to the top side, and a slice-to-combine flight 200 ps.
[[timing.port]]
name = "rsum_*"
modes = ["func"]
output_ns = [0.0, 0.555]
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
