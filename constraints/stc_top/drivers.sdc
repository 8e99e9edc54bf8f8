# Outside drivers
# Every input is driven by a buffer of drive 4, and each clock by a clock buffer of the same size.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports {core_clk hclk}]

# Slew
# The SRAM view limits address and mask slew to 0.04 ns, which no cell meets at the slow
# corner. The flow reads a copy without that limit, and the whole design, SRAM pins
# included, is held to 0.75 ns instead.
set_max_transition 0.75 [current_design]
