# Picture of a placed top from its DEF, with the macros' own LEF views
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
# Standard cells are under a pixel at this scale, so the cells show as a density map.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
exit
