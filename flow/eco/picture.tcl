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
set x_low inf
set y_low inf
set x_high -inf
set y_high -inf
while {[gets $names name] >= 0} {
  select -type Inst -name $name -highlight 0
  set box [[$block findInst $name] getBBox]
  set x_low [expr {min($x_low, [$box xMin])}]
  set y_low [expr {min($y_low, [$box yMin])}]
  set x_high [expr {max($x_high, [$box xMax])}]
  set y_high [expr {max($y_high, [$box yMax])}]
}
close $names

# Offscreen there is no window to fit, so each picture names its area: the die, then the
# patch's bounding box with a margin.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)

# Close-up: cells drawn, the density map off
gui::set_display_controls "Heat Maps/Placement Density" visible false
set margin [expr {20.0 * $dbu}]
set area [lmap value [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]] { expr {$value / double($dbu)} }]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_ZOOM)
exit
