include = "signoff/txf_combine.limits.toml"
design = "designs/txf_combine.json"

[files]
synth = "build/txf_combine/results/asap7/txf_combine/base/1_2_yosys.v"
odb = "build/txf_combine/results/asap7/txf_combine/base/6_final.odb"
gds = "build/txf_combine/results/asap7/txf_combine/base/6_final.gds"
