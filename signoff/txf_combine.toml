include = "signoff/txf_combine.limits.toml"
design = "designs/txf_combine.json"

[files]
synth = "build/txf_combine/results/asap7/txf_combine/base/1_2_yosys.v"
odb = "build/txf_combine/results/asap7/txf_combine/base/6_final.odb"
gds = "build/txf_combine/results/asap7/txf_combine/base/6_final.gds"

# Simulated through the top-level bench, which holds the slices' banks
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]
