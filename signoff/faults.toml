# Planted faults for the project's own checks

# Floorplan and scan targets
[[fault]]
name = "partition_clock_pin_off_middle"
build = 'sed -i "/- core_clk + NET/,/FIXED\|PLACED/s/\(FIXED\|PLACED\) ( [0-9]* /\1 ( 5750 /" build/stc_part/3_place.def'
command = "python3 scripts/check_floorplan.py stc_part"
says = "FAIL core_clk pin"
needs = ["build/stc_part/3_place.def", "build/stc_part/synth.v"]

[[fault]]
name = "partition_routed_on_met5"
build = 'sed -i "s/^export MAX_ROUTING_LAYER = met4/export MAX_ROUTING_LAYER = met5/" flow/stc_part/config.mk'
command = "python3 scripts/check_floorplan.py stc_part"
says = "FAIL routing layers"
needs = ["build/stc_part/3_place.def", "build/stc_part/synth.v"]

[[fault]]
name = "upper_sram_row_not_mirrored"
build = 'sed -i "/ sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED /s/ FS ;/ N ;/" build/stc_top/3_place.def'
command = "python3 scripts/check_floorplan.py stc_top"
says = "FAIL sram orientation"
needs = [
  "build/stc_top/3_place.def",
  "build/stc_top/views/sky130_fd_sc_hd_merged.lef",
  "build/stc_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
  "build/stc_top/views/stc_part.lef",
]

# LANES = 16: the density divisor of the usual build
[[fault]]
name = "density_divisor_fixed_at_48"
build = 'sed -i "s/divisor = 2 [*] self.layout.lanes/divisor = 48/" model/stc_model.py'
command = "python3 scripts/lint_lanes.py"
says = "FAIL sums and density"

# Four-state reset: an output register without reset
[[fault]]
name = "slot_first_without_reset"
build = 'sed -i "/slot_first <= 1.b0;/d" rtl/top/stc_output_regs.sv'
command = "bash tools/fourstate.sh 1"
says = "FAIL fourstate"

# Flow checks of the placed partition
[[fault]]
name = "object_outputs_without_delay"
build = 'sed -i "/obj_data/d" constraints/stc_part/ports.sdc'
command = "make part-ci"
says = "FAIL endpoints func"

[[fault]]
name = "constraint_on_a_missing_port"
build = 'echo "set_false_path -to [get_ports obj_valid]" >> constraints/stc_part/func.sdc'
command = "make part-ci"
says = "FAIL constraints func"

# Flat timing: the core clock period cut to 8 ns, which the partition's longest paths miss
[[fault]]
name = "flat_timing_at_a_shorter_period"
build = "sed -i 's/^set core_period 12.5$/set core_period 8.0/' constraints/stc_top/func.sdc"
command = "bash tools/flat_timing.sh"
says = "FAIL flat timing"
needs = [
  "build/stc_part/6_final.def",
  "build/stc_top/6_final.def",
  "build/stc_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
  "build/stc_top/views/stc_part.lef",
]

# Scan shift: one flop of the partition leaves its scan enable tied low
[[fault]]
name = "scan_enable_tied_low_in_one_flop"
build = "sed -i \"0,/[.]SCE([^)]*)/s//.SCE(1'b0)/\" build/stc_part/6_final.v"
command = "bash tools/scan_shift.sh"
says = "FAIL scan shift stc_part"
needs = ["build/stc_part/6_final.v", "build/stc_top/6_final.v", "build/stc_part/scan_chains.txt", "build/stc_top/scan_chains.txt"]

# Partition port budgets: the reset's budget cut below its arrival in the placed top
[[fault]]
name = "reset_budget_too_tight"
build = "sed -i 's/-max 6.5 \\[get_ports core_rst_n\\]/-max 1.0 [get_ports core_rst_n]/' constraints/stc_part/ports.sdc"
command = "bash tools/partition_budgets.sh"
says = "core_rst_n: late at core_rst_n"
needs = [
  "build/stc_part/6_final.def",
  "build/stc_top/6_final.def",
  "build/stc_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
  "build/stc_top/views/stc_part.lef",
]

# Partition positions that form no object: the output register keeps its object when the code is
# zero, and the merge's energy register keeps the last pair's energy when the pair is empty. The
# directed bench of alternating positions must fail on each.
[[fault]]
name = "part_output_held_on_code_zero"
build = "sed -i \"s/obj_data\\[j\\] <= '0;/obj_data[j] <= obj_data[j];/\" rtl/part/stc_part_divider.sv"
command = "bash tools/directed_bench.sh stc_part"
says = "BENCH FAIL"

[[fault]]
name = "part_energy_held_on_empty_pair"
build = "sed -i \"s/^\\( *\\)\\(object_energy\\[j\\] <= .*own_energy.*neighbour_energy.*\\)$/\\1if ((own_energy != '0) | (neighbour_energy != '0)) \\2/\" rtl/part/stc_part_merge.sv"
command = "bash tools/directed_bench.sh stc_part"
says = "BENCH FAIL"

# AHB slave: the request is left up when a state other than BUSY is entered with it, as a
# metastable view of the core reset's fall can leave it. The core reset bench must fail.
[[fault]]
name = "ahb_request_left_up_outside_busy"
build = "sed -i '/Only BUSY owns the request/,/end/{/req <= 1.b0;/d}' rtl/top/stc_ahb_slave.sv"
command = "DIRECTED_DEFINES=SLAVE_PROBES bash tools/directed_bench.sh stc_top"
says = "BENCH FAIL"

# Four-state reset: a merge gate whose enable is left open, so its registers take an unknown clock
[[fault]]
name = "merge_gate_enable_open"
build = "sed -i '0,/\\.enable    (forms_object),/s//.enable    (),/' rtl/part/stc_part_merge.sv"
command = "bash tools/fourstate.sh 1"
says = "FAIL fourstate"
