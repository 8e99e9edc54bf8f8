# Synthesis of the top: gatesyn tools/synth_top.tcl OUT_DIR FILES..
# FILES are the macros' Liberty views (.lib), read as boxes, then the RTL.
set out_dir [lindex $argv 0]
set macro_libs [lsearch -all -inline -glob [lrange $argv 1 end] *.lib]
set rtl_files [lsearch -all -inline -not -glob [lrange $argv 1 end] *.lib]
set_thread_count $::env(NUM_CORES)

# Slow corner and the kit's wires; the macros come after the cells, which set the units.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_lef -tech $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# Cells
# Scan flops are swapped in by the layout flow, so synthesis maps to their plain twins only.
# Enable flops would become sedfxtp, which is slower than a mux ahead of sdfxtp.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlc* sky130_fd_sc_hd__sdlc*
}
unset_dont_use {sky130_fd_sc_hd__sdlclkp_*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# Registers stay as written, so that sign-off and equivalence pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The partition is a box: its Liberty view where it is given, else its RTL ports.
read_rtl -top stc_top -blackbox stc_part {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/stc_top/func.sdc

synthesize
report_results > $out_dir/synth_results.rpt
report_estimate -path_count 8 > $out_dir/synth_estimate.rpt
report_cell_usage > $out_dir/synth_cells.rpt
write_netlist $out_dir/synth.v
