# Synthesis of the partition: gatesyn tools/synth_stc_part.tcl OUT_DIR RTL_FILES..
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set_thread_count $::env(NUM_CORES)

# Slow corner and the kit's wires
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef -tech $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# Cells
# Scan flops are swapped in by the layout flow, so synthesis maps to their plain twins only.
# Enable flops would become sedfxtp, which is slower than a mux ahead of sdfxtp.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# Registers stay as written, so that sign-off and equivalence pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Port budgets count from the mean clock arrival at the registers, so the estimate
# takes no clock tree between the ports and the registers.
set_layout_estimate -figures {latency 0}

read_rtl -top stc_part {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/stc_part/func.sdc

synthesize
report_results > $out_dir/reports/synth_results.rpt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.rpt
report_cell_usage > $out_dir/reports/synth_cells.rpt
write_netlist $out_dir/synth.v
