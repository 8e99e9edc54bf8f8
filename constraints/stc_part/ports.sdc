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
# They were measured in all four routed contexts of the top, at ss and ff in both modes, in
# the flat sessions of make partition-budgets. The top's placement moves by some tenths of a
# nanosecond each time it is rebuilt, so every pin must keep 0.5 ns of late and 0.1 ns of early
# margin. A max budget gives the top what we can spare while we keep about 1 ns of our own
# setup slack, and never less than the worst copy's need plus 0.5 ns. A min budget is the
# earliest arrival (inputs), or the earliest change that the top can take (outputs), at the
# worst copy less 0.2 ns, rounded down to 0.05 ns and never above 0, so that we keep our own
# hold wherever the top already leaves more. The arrivals quoted below are those of the
# release 1.0 layout, latest at ss and earliest at ff over all four copies and both modes.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Module cells
# The top's input budget of 5.0 ns, then its port buffer and the buffered wire up to our
# south edge: 5.9 ns at the worst copy. The top's input buffers sit close to our south
# edge, so the earliest cell reaches us only 0.05 ns after the clock at ff, and we hold
# from 0.2 ns before it.
set_input_delay {*}$outside -max 9.0 [get_ports {cell_in[*]}]
set_input_delay {*}$outside -min -0.2 [get_ports {cell_in[*]}]

# Beat, tap select, density and module number
# They leave top registers in the south band and reach each copy by 3.8 ns at the worst, and
# no earlier than 0.53 ns, except density at 0.28 ns. Each meets one register or the
# products' clock gate on our side. module_id is tied at the top and timed alike.
set south_band_inputs [get_ports {beat tap_sel density[*] module_id[*]}]
set_input_delay {*}$outside -max 6.5 $south_band_inputs
set_input_delay {*}$outside -min 0.0 [get_ports {beat tap_sel module_id[*]}]
set_input_delay {*}$outside -min -0.05 [get_ports {density[*]}]

# Configuration writes
# The register block at the east end of the band drives all four copies through one buffer
# tree. In the first 24-lane layout the write data reached the two west copies by 7.4 ns, and
# the nearest no earlier than 0.34 ns. The write data only reach registers on our side. The
# write strobe and the address also open the configuration registers' clock gates, whose clock
# arrives about 0.9 ns ahead of the mean, and the address selects the read data, so these two
# keep 7.5 ns.
set configuration_inputs [get_ports {cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 7.5 [get_ports {cfg_write cfg_addr[*]}]
set_input_delay {*}$outside -max 8.5 [get_ports {cfg_wdata[*]}]
set_input_delay {*}$outside -min 0.0 $configuration_inputs

# Reset
# Released by the top's synchroniser and spread to all four partitions by one buffer tree,
# which reaches the farthest by 3.0 ns and the nearest by 0.52 ns at the earliest.
set_input_delay {*}$outside -max 6.5 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

# Tap cells
# They leave our registers for the top's tap select in the south band: the top needs up to
# 5.6 ns after the pin at the worst copy of the 24-lane layouts, whose partitions are clocked
# behind two buffers, and its first register is close enough that we hold our outputs 0.05 ns
# past the clock.
set_output_delay {*}$outside -max 6.5 [get_ports {tap_cells[*]}]
set_output_delay {*}$outside -min -0.05 [get_ports {tap_cells[*]}]

# Configuration read data
# The register block's read select sits at the east end of the band: 4.3 ns at the worst
# copy, with 0.29 ns of early margin.
set_output_delay {*}$outside -max 7.0 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_rdata[*]}]

# Objects
# The top registers every object as it arrives and compacts them a cycle later. Its side is
# the wire to that register and the nonempty counts formed ahead of it: 8.99 ns at the worst
# copy in the layout of the freeze. 9.5 ns gives us 2.6 ns for the output register's clock to
# output, the hold buffer and the wire to our north edge. The top's arrival register is close,
# so we hold each object 0.15 ns past the clock.
set_output_delay {*}$outside -max 9.5 [get_ports {obj_data[*]}]
set_output_delay {*}$outside -min -0.15 [get_ports {obj_data[*]}]

# Test
# Test and scan ports run to the top's west pins and between the chains of the copies across
# the die: in the 24-lane layouts the link into the second chain of copy 2 ran about 3 mm and
# reached it by 8.2 ns, and the top needed up to 6.9 ns after scan_out. Our side is the first
# flop of a chain. Only shift uses the chains, at 40 ns. The first copy's scan_in comes from the
# west pins early, 0.17 ns after the clock at ff, so the chains hold from 0.15 ns before it.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 9.0 $test_inputs
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min -0.15 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
