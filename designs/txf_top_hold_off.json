{
  "top": "txf_top",
  "files": [
    "build/eco/tree_hold_off/rtl/txf_pkg.sv",
    "build/eco/tree_hold_off/rtl/txf_axis_map.sv",
    "build/eco/tree_hold_off/rtl/txf_booth_partial.sv",
    "build/eco/tree_hold_off/rtl/txf_booth_recode.sv",
    "build/eco/tree_hold_off/rtl/txf_clock_gate.sv",
    "build/eco/tree_hold_off/rtl/txf_combine.sv",
    "build/eco/tree_hold_off/rtl/txf_combine_adder.sv",
    "build/eco/tree_hold_off/rtl/txf_combine_blend.sv",
    "build/eco/tree_hold_off/rtl/txf_combine_booth_encode.sv",
    "build/eco/tree_hold_off/rtl/txf_combine_booth_rows.sv",
    "build/eco/tree_hold_off/rtl/txf_combine_buffer.sv",
    "build/eco/tree_hold_off/rtl/txf_combine_compress.sv",
    "build/eco/tree_hold_off/rtl/txf_combine_vertical.sv",
    "build/eco/tree_hold_off/rtl/txf_fill_intake.sv",
    "build/eco/tree_hold_off/rtl/txf_front_adder.sv",
    "build/eco/tree_hold_off/rtl/txf_front_control.sv",
    "build/eco/tree_hold_off/rtl/txf_front_end.sv",
    "build/eco/tree_hold_off/rtl/txf_front_level.sv",
    "build/eco/tree_hold_off/rtl/txf_front_sum.sv",
    "build/eco/tree_hold_off/rtl/txf_front_upper_add.sv",
    "build/eco/tree_hold_off/rtl/txf_full_adder.sv",
    "build/eco/tree_hold_off/rtl/txf_half_adder.sv",
    "build/eco/tree_hold_off/rtl/txf_issue.sv",
    "build/eco/tree_hold_off/rtl/txf_reset_sync.sv",
    "build/eco/tree_hold_off/rtl/txf_ring.sv",
    "build/eco/tree_hold_off/rtl/txf_ring_core.sv",
    "build/eco/tree_hold_off/rtl/txf_ring_segment.sv",
    "build/eco/tree_hold_off/rtl/txf_slice.sv",
    "build/eco/tree_hold_off/rtl/txf_slice_channel.sv",
    "build/eco/tree_hold_off/rtl/txf_slice_level.sv",
    "build/eco/tree_hold_off/rtl/txf_sram.sv",
    "build/eco/tree_hold_off/rtl/txf_sync.sv",
    "build/eco/tree_hold_off/rtl/txf_tap_wrap.sv",
    "build/eco/tree_hold_off/rtl/txf_top.sv",
    "build/eco/tree_hold_off/rtl/txf_unpack.sv",
    "build/eco/tree_hold_off/rtl/txf_weights.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txf_tb",
    "files": [
      "build/eco/tree_hold_off/tb/txf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tree_hold_off/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/tree_hold_off/tests/cases",
      "+test=conflicts +cases=build/eco/tree_hold_off/tests/cases",
      "+test=fills +cases=build/eco/tree_hold_off/tests/cases",
      "+test=backpressure +cases=build/eco/tree_hold_off/tests/cases",
      "+test=modes +cases=build/eco/tree_hold_off/tests/cases",
      "+test=ring +cases=build/eco/tree_hold_off/tests/cases",
      "+test=reset_core +cases=build/eco/tree_hold_off/tests/cases",
      "+test=reset_ring +cases=build/eco/tree_hold_off/tests/cases",
      "+test=reset_both +cases=build/eco/tree_hold_off/tests/cases",
      "+test=random +seed=1 +cases=build/eco/tree_hold_off/tests/cases",
      "+test=random +seed=2 +cases=build/eco/tree_hold_off/tests/cases",
      "+test=holds +cases=build/eco/tree_hold_off/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeram7_256x32",
    "txf_slice",
    "txf_combine"
  ],
  "flow": {
    "config": "flow/txf_top/config.mk",
    "sdc": [
      "constraints/txf_top.sdc"
    ]
  },
  "spec": "build/eco/tree_hold_off/doc/spec.rst",
  "model": "build/eco/tree_hold_off/model/txf_model.py",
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
