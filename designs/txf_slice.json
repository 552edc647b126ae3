{
  "top": "txf_slice",
  "files": [
    "rtl/txf_pkg.sv",
    "rtl/txf_booth_partial.sv",
    "rtl/txf_booth_recode.sv",
    "rtl/txf_clock_gate.sv",
    "rtl/txf_full_adder.sv",
    "rtl/txf_half_adder.sv",
    "rtl/txf_slice.sv",
    "rtl/txf_slice_channel.sv",
    "rtl/txf_slice_level.sv",
    "rtl/txf_sram.sv",
    "rtl/txf_unpack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "txf_slice_port_tb",
    "files": [
      "tb/txf_slice_port_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=modes",
      "+test=fills",
      "+test=slots",
      "+test=passes",
      "+test=reset",
      "+test=gates",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeram7_256x32"
  ],
  "flow": {
    "config": "flow/txf_slice/config.mk",
    "sdc": [
      "constraints/txf_slice.sdc"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/txf_model.py",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}