{
  "top": "txf_slice",
  "files": [
    "build/eco/tree/rtl/txf_pkg.sv",
    "build/eco/tree/rtl/txf_booth_partial.sv",
    "build/eco/tree/rtl/txf_booth_recode.sv",
    "build/eco/tree/rtl/txf_clock_gate.sv",
    "build/eco/tree/rtl/txf_full_adder.sv",
    "build/eco/tree/rtl/txf_half_adder.sv",
    "build/eco/tree/rtl/txf_slice.sv",
    "build/eco/tree/rtl/txf_slice_channel.sv",
    "build/eco/tree/rtl/txf_slice_level.sv",
    "build/eco/tree/rtl/txf_sram.sv",
    "build/eco/tree/rtl/txf_unpack.sv"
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
      "build/eco/tree/tb/txf_slice_port_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/tree/tests/cases",
      "+test=conflicts +cases=build/eco/tree/tests/cases",
      "+test=modes +cases=build/eco/tree/tests/cases",
      "+test=fills +cases=build/eco/tree/tests/cases",
      "+test=slots +cases=build/eco/tree/tests/cases",
      "+test=passes +cases=build/eco/tree/tests/cases",
      "+test=reset +cases=build/eco/tree/tests/cases",
      "+test=gates +cases=build/eco/tree/tests/cases",
      "+test=random +seed=1 +cases=build/eco/tree/tests/cases",
      "+test=random +seed=2 +cases=build/eco/tree/tests/cases",
      "+test=random +seed=3 +cases=build/eco/tree/tests/cases"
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
  "spec": "build/eco/tree/doc/spec.rst",
  "model": "build/eco/tree/model/txf_model.py",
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
