# Supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on met1 and straps on met4
# The straps are the partition's supply pins: the top crosses them with met5 and connects there.
# Their pitch is 30 met4 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.6 -offset 13.8
add_pdn_connect -grid core -layers {met1 met4}
