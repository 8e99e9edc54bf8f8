# Top-level loads and slew
# Each output's load is the most that the top may hang on it. Our timing views give it as
# the pin's maximum capacitance, so the top buffers longer nets. The top holds every pin to
# 0.75 ns of slew, so our outputs must leave at that limit with their load attached.
set_load 0.155 [get_ports {tap_cells[*]}]
set_load 0.140 [get_ports {cfg_rdata[*]}]
set_load 0.145 [get_ports {obj_data[*]}]
set_load 0.065 [get_ports {scan_out[*]}]
set_max_transition 0.75 [current_design]

# Budgets count from the mean clock arrival at the partition's registers.
# Each was measured in all four placed contexts of the top, as the latest arrival at our pin
# (inputs) or the time the top needs after it (outputs), and is set 0.5 to 1 ns beyond the
# worst copy.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Module cells
# The top's input budget of 5.0 ns, then its port buffer and the buffered wire up to our
# south edge: 7.1 ns at the worst copy.
set_input_delay {*}$outside -max 8.0 [get_ports {cell_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cell_in[*]}]

# Beat, tap select, density and module number
# They leave top registers in the south band and reach each copy by 3.9 ns at the worst.
# module_id is tied at the top and timed alike.
set south_band_inputs [get_ports {beat tap_sel density[*] module_id[*]}]
set_input_delay {*}$outside -max 4.5 $south_band_inputs
set_input_delay {*}$outside -min 0.0 $south_band_inputs

# Configuration writes
# The register block drives all four copies through one buffer tree, which reaches the
# farthest by 5.7 ns. Our side is one register or clock-gate enable.
set configuration_inputs [get_ports {cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 6.5 $configuration_inputs
set_input_delay {*}$outside -min 0.0 $configuration_inputs

# Reset
# Released by the top's synchroniser and spread to all four partitions by one buffer tree,
# which reaches the farthest by 4.1 ns.
set_input_delay {*}$outside -max 5.0 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

# Tap cells
# They leave our registers for the top's tap select in the south band: the top needs 3.7 ns
# after the pin at the worst copy.
set_output_delay {*}$outside -max 4.0 [get_ports {tap_cells[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {tap_cells[*]}]

# Configuration read data
# The register block's read select sits at the east end of the band: 4.5 ns at the worst copy.
set_output_delay {*}$outside -max 5.5 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_rdata[*]}]

# Objects
# The top compacts all 32 objects into eight slots in one cycle: about 8.0 ns of logic at ss,
# 1.0 ns of wire into the band, 0.3 ns of setup and 0.4 ns of skew. We keep 2.1 ns for the
# output register's clock to output and the wire to our north edge.
set_output_delay {*}$outside -max 10.0 [get_ports {obj_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {obj_data[*]}]

# Test
# Test and scan ports run to the top's west pins and between the chains of the copies across
# the die: scan_in reaches the farthest copy by 6.0 ns, and the top needs 5.8 ns after
# scan_out. Only shift uses the chains, at 40 ns.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 7.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 7.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
