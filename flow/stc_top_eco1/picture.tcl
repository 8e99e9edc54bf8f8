# Picture of the ECO top from its DEF, with the patch's cells marked
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names [open $::env(PICTURE_CELLS)]
while {[gets $names name] >= 0} {
  select -type Inst -name $name -highlight 0
}
close $names

# Offscreen there is no window to fit, so each picture names its area: the die, then the
# patch's bounding box with a margin.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
exit
