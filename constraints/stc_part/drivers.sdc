# Top-level drivers
# Every input, the clock included, is driven by a top-level buffer of drive 4.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
