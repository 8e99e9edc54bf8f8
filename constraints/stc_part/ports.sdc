# Top-level loads and slew
# Each output drives one top-level buffer and about 100 um of wire. The top holds every pin to
# 0.75 ns of slew, so our outputs must leave at that limit with their load attached.
set_load 0.020 [all_outputs]
set_max_transition 0.75 [current_design]

# Budgets count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Module cells
# The top passes them straight from its south pins: its own input budget of 5.0 ns,
# plus 0.5 ns for its port buffer and under 100 um of wire to our south edge.
set_input_delay {*}$outside -max 5.5 [get_ports {cell_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cell_in[*]}]

# Beat, tap select, density and configuration
# These leave top registers in the south band, just north of us: 0.6 ns clock to output at ss,
# 1.0 ns for up to 700 um of buffered wire across the band, and 0.4 ns of skew between the
# top's registers and our mean. module_id is tied at the top and timed alike.
set south_band_inputs [get_ports {beat tap_sel density[*] module_id[*] cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 2.0 $south_band_inputs
set_input_delay {*}$outside -min 0.0 $south_band_inputs

# Reset
# Released by the top's synchroniser and spread to all four partitions: 0.6 ns clock to output,
# 3.0 ns for up to 2,000 um of buffered tree, 0.4 ns of skew.
set_input_delay {*}$outside -max 4.0 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

# Tap cells and configuration read data
# They leave our registers for the top's tap select and register block in the south band.
# The top needs 2.4 ns for up to 1,400 um of wire along the band, 0.8 ns for a four-way select,
# 0.3 ns of setup and 0.4 ns of skew, so we keep 12.5 - 0.4 - 4.0 = 8.1 ns.
set south_band_outputs [get_ports {tap_cells[*] cfg_rdata[*]}]
set_output_delay {*}$outside -max 4.0 $south_band_outputs
set_output_delay {*}$outside -min 0.0 $south_band_outputs

# Objects
# The top compacts all 32 objects into eight slots in one cycle: about 8.0 ns of logic at ss,
# 1.0 ns of wire into the band, 0.3 ns of setup and 0.4 ns of skew. We keep 2.1 ns for the
# output register's clock to output and the wire to our north edge.
set_output_delay {*}$outside -max 10.0 [get_ports {obj_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {obj_data[*]}]

# Test
# Test and scan ports run to the top's west pins across up to 2,000 um of die: 3.0 ns of
# buffered wire, 0.6 ns for the top's port buffer and 0.4 ns of skew. Only shift uses them,
# at 40 ns.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 4.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
