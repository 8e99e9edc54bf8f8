# Outside loads
# Each output drives a receiver or serializer input and some wire.
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at our registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ahb [at_mean_arrival hclk]

# Module inputs
set module_inputs [get_ports {mod0_cells[*] mod1_cells[*] mod2_cells[*] mod3_cells[*]}]
set_input_delay {*}$core -max 5.0 $module_inputs
set_input_delay {*}$core -min 0.0 $module_inputs

# Fast command
set_input_delay {*}$core -max 6.5 [get_ports {fast_cmd[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {fast_cmd[*]}]

# Output slots
set slot_outputs [get_ports {slot_data[*] slot_first slot_trunc}]
set_output_delay {*}$core -max 6.0 $slot_outputs
set_output_delay {*}$core -min 0.0 $slot_outputs

# AHB-Lite
# The fabric releases hresetn on an hclk edge, so it is timed like the other AHB inputs.
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$ahb -max 9.0 $ahb_inputs
set_input_delay {*}$ahb -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$ahb -max 10.0 $ahb_outputs
set_output_delay {*}$ahb -min 0.0 $ahb_outputs

# Test
# Chains 0 to 9 and 11 shift on core_clk and chain 10 on hclk, and scan_en and test_mode
# are timed against core_clk. The tester drives these pins with plenty of margin at 40 ns,
# and the same budgets also hold at the functional periods.
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[11]}]
set_input_delay {*}$core -max 4.0 $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_input_delay {*}$ahb -max 4.0 [get_ports {scan_in[10]}]
set_input_delay {*}$ahb -min 0.0 [get_ports {scan_in[10]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[11]}]
set_output_delay {*}$core -max 4.0 $core_test_outputs
set_output_delay {*}$core -min 0.0 $core_test_outputs
set_output_delay {*}$ahb -max 4.0 [get_ports {scan_out[10]}]
set_output_delay {*}$ahb -min 0.0 [get_ports {scan_out[10]}]
