# Supplies
# Standard cells, partitions (VDD, VSS) and SRAMs (vccd1, vssd1) share one pair of nets.
add_global_connection -net VDD -pin_pattern {^(VDD|VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on met1, met4 straps up and down, met5 straps across. The strap ends on the core
# boundary are where the chip's ring feeds the core. Each met4 strap takes a stack of vias
# down to every rail it crosses, which blocks met2 and met3 tracks beside it, so the met4
# pair repeats every 54.28 um, twice the usual pitch. The top's own cells draw little, and
# the partitions are fed through the met5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins {met4 met5}
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Partitions
# Their own grid ends on met4 pins, which the core's met5 straps cross and join.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {^stc_part$} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}

# SRAMs
# Their supply ring has met4 sides, which the met5 straps join in the same way.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {^sky130_sram_1kbyte_1rw1r_32x256_8$} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}
