{
  "top": "stc_top",
  "files": [
    "rtl/common/stc_pkg.sv",
    "rtl/common/stc_sync.sv",
    "rtl/common/stc_reset_sync.sv",
    "rtl/common/stc_clock_gate.sv",
    "rtl/common/stc_decompress.sv",
    "rtl/common/stc_encode.sv",
    "rtl/common/stc_sram.sv",
    "rtl/part/stc_part.sv",
    "rtl/part/stc_part_config.sv",
    "rtl/part/stc_part_divider.sv",
    "rtl/part/stc_part_input.sv",
    "rtl/part/stc_part_merge.sv",
    "rtl/part/stc_part_pairing.sv",
    "rtl/part/stc_part_products.sv",
    "rtl/part/stc_part_subtract.sv",
    "rtl/part/stc_part_sums.sv",
    "rtl/part/stc_part_tap.sv",
    "rtl/top/stc_ahb_core.sv",
    "rtl/top/stc_ahb_slave.sv",
    "rtl/top/stc_bunch_counter.sv",
    "rtl/top/stc_class_map.sv",
    "rtl/top/stc_compaction.sv",
    "rtl/top/stc_density.sv",
    "rtl/top/stc_fast_cmd.sv",
    "rtl/top/stc_median_update.sv",
    "rtl/top/stc_output_regs.sv",
    "rtl/top/stc_regs.sv",
    "rtl/top/stc_running_sums.sv",
    "rtl/top/stc_top.sv",
    "rtl/top/stc_update_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stc_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/vector_player.sv",
      "tb/stc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "build/stc_top_eco2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=phase",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_sweep",
      "+test=test_mode",
      "+test=trunc_count",
      "+test=phase_lost"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/stc_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "stc_part"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/stc_top/config.mk",
    "sdc": [
      "constraints/stc_top/func.sdc"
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