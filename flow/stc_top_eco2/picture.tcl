# Picture of the fixed top from its DEF: the spares that the fix uses and the nets that it
# routed, over the die and in a close-up of the fix
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x_low inf
set y_low inf
set x_high -inf
set y_high -inf

# Used spares in the first highlight colour
set gates [open $::env(PICTURE_GATES)]
while {[gets $gates line] >= 0} {
  set name [lindex $line 1]
  select -type Inst -name $name -highlight 0
  set box [[$block findInst $name] getBBox]
  set x_low [expr {min($x_low, [$box xMin])}]
  set y_low [expr {min($y_low, [$box yMin])}]
  set x_high [expr {max($x_high, [$box xMax])}]
  set y_high [expr {max($y_high, [$box yMax])}]
}
close $gates

# New and cut nets in the second, tapped nets in the third
set nets [open $::env(PICTURE_NETS)]
while {[gets $nets line] >= 0} {
  lassign $line kind name
  select -type Net -name $name -highlight [expr {$kind eq "tap" ? 2 : 1}]
}
close $nets

# Offscreen there is no window to fit, so each picture names its area: the die, then the
# fix's spares with a margin that takes in the registers they tap.
gui::set_display_controls "Nets/*" visible false
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)

set margin [expr {60.0 * $dbu}]
set area [lmap value [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]] { expr {$value / double($dbu)} }]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_ZOOM)
exit
