include = "signoff/txf_slice.limits.toml"
design = "designs/txf_slice.json"

[files]
synth = "build/txf_slice/results/asap7/txf_slice/base/1_2_yosys.v"
odb = "build/txf_slice/results/asap7/txf_slice/base/6_final.odb"
gds = "build/txf_slice/results/asap7/txf_slice/base/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[extra_bench]]
top = "txf_slice_tb"
files = ["tb/txf_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
