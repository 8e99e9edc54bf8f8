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
    "top": "stc_tb",
    "files": [
      "rtl/common/stc_sync.sv",
      "rtl/common/stc_reset_sync.sv",
      "rtl/common/stc_sram.sv",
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
      "rtl/top/stc_update_slice.sv",
      "tb/ahb_master.sv",
      "tb/vector_player.sv",
      "tb/stc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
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
      "+test=test_mode"
    ],
    "instance": "dut.g_part[0].u_part"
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