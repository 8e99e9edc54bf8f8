{
  "top": "stc_part",
  "files": [
    "rtl/common/stc_pkg.sv",
    "rtl/common/stc_clock_gate.sv",
    "rtl/common/stc_decompress.sv",
    "rtl/common/stc_encode.sv",
    "rtl/part/stc_part.sv",
    "rtl/part/stc_part_config.sv",
    "rtl/part/stc_part_divider.sv",
    "rtl/part/stc_part_input.sv",
    "rtl/part/stc_part_merge.sv",
    "rtl/part/stc_part_pairing.sv",
    "rtl/part/stc_part_products.sv",
    "rtl/part/stc_part_subtract.sv",
    "rtl/part/stc_part_sums.sv",
    "rtl/part/stc_part_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "stc_part_tb",
    "files": [
      "tb/part/stc_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/part_cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=objects",
      "+test=registers",
      "+test=traffic_writes",
      "+test=beat_repeat",
      "+test=beat_random",
      "+test=reset",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+3",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/stc_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/stc_part/config.mk",
    "sdc": [
      "constraints/stc_part/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}