# Picture of a routed level with its spare cells marked
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spares and tie cells by cluster, with each cluster's bounding box
set spares {}
set ties {}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([^_]+)_(.+)$} [$inst getName] -> cluster kind]} {
    continue
  }
  if {$kind eq "tie"} {
    lappend ties [$inst getName]
  } else {
    lappend spares [$inst getName]
  }
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] x1 y1 x2 y2
    set bounds [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
  dict set clusters $cluster $bounds
}
if {[llength $spares] == 0} {
  puts "no spare cell in [file tail $::env(PICTURE_DEF)]"
  exit 1
}
set legend "spare clusters: [dict size $clusters], spares: [llength $spares]"
puts $legend

# The viewer is opened from here, after the check above, so that a failed check ends the run.
# It keeps its settings between sessions, so every control that matters is set.
gui::show {
  set die [$block getDieArea]
  set die_width [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]

  # Cells as grey outlines, macros with their names, no routing
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Names" color white
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Rulers" visible true

  # Highlight group 1 is yellow. A cluster covers about 20 um of two to four rows, a few pixels
  # at the size of the whole die, so a ring of the same yellow is drawn around each cluster.
  foreach name [concat $spares $ties] {
    gui::highlight_inst $name 1
  }
  dict for {cluster bounds} $clusters {
    lassign $bounds x1 y1 x2 y2
    gui::add_label [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}] "\u25ef" center yellow 24
  }

  # Legend above the die, below it a ruler of about a fifth of the die's width
  set margin [expr {0.05 * max($die_width, $die_height)}]
  gui::add_label [expr {$die_width / 2}] [expr {$die_height + $margin / 2}] $legend center yellow 16
  foreach length {1000 500 200 100 50 20} {
    if {$length <= $die_width / 4} {
      break
    }
  }
  gui::add_ruler 0 [expr {-$margin / 2}] $length [expr {-$margin / 2}]
  gui::add_label [expr {$length + $margin / 4}] [expr {-$margin / 2}] "um" "left center" white 14

  # Offscreen there is no window to fit, so the picture names its area.
  save_image -area [list [expr {-$margin / 2}] -$margin [expr {$die_width + $margin / 2}] [expr {$die_height + $margin}]] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
} false
