include = "signoff/txf_top.limits.toml"
design = "designs/txf_top.json"

[files]
synth = "build/txf_top/results/asap7/txf_top/base/1_2_yosys.v"
odb = "build/txf_top/results/asap7/txf_top/base/6_final.odb"
gds = "build/txf_top/results/asap7/txf_top/base/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "txf_slice"
lef = "build/txf_slice/results/asap7/txf_slice/base/txf_slice.lef"
gds = "build/txf_slice/results/asap7/txf_slice/base/6_final.gds"
lib = { slow = "build/txf_slice/results/asap7/txf_slice/base/txf_slice_slow.lib", fast = "build/txf_slice/results/asap7/txf_slice/base/txf_slice_fast.lib", typical = "build/txf_slice/results/asap7/txf_slice/base/txf_slice_typical.lib" }

[[macro]]
name = "txf_combine"
lef = "build/txf_combine/results/asap7/txf_combine/base/txf_combine.lef"
gds = "build/txf_combine/results/asap7/txf_combine/base/6_final.gds"
lib = { slow = "build/txf_combine/results/asap7/txf_combine/base/txf_combine_slow.lib", fast = "build/txf_combine/results/asap7/txf_combine/base/txf_combine_fast.lib", typical = "build/txf_combine/results/asap7/txf_combine/base/txf_combine_typical.lib" }

# Scan chains are stitched by the flow after global placement; the RTL has
# the ports, with scan_out tied low, so they are compared in functional mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains stitched after global placement by the project's scan scripts"

[[mode]]
name = "func"
sdc = ["constraints/txf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txf_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/txf_top.sdc"]
