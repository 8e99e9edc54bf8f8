# Picture of a placed or routed top from its DEF, with the macros' own LEF views
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Offscreen there is no window to fit, so the picture names the die as its area.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]

# A small picture shows the standard cells as a density map. A wide one shows the cells and
# the pins themselves, without the wires, which would cover them.
gui::set_display_controls "Nets/*" visible false
if {$::env(PICTURE_WIDTH) < 1000} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
} else {
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
exit
