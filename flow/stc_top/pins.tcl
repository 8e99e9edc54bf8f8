# Top pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# Pins at an even pitch along one edge, centred on a point of that edge
proc spread_pins {names layer edge center pitch} {
  upvar die_left left die_right right die_bottom bottom die_top top
  set position [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    switch $edge {
      south { set location [list $position $bottom] }
      north { set location [list $position $top] }
      west { set location [list $left $position] }
      east { set location [list $right $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# Partitions in module order
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stc_part"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]

# Module inputs
# Each pin stands straight below the partition pin that it feeds.
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {![string match {cell_in*} [[$iterm getMTerm] getName]]} continue
    set port [[lindex [[$iterm getNet] getBTerms] 0] getName]
    set x [expr {[[$iterm getBBox] xCenter] / double($dbu)}]
    place_pin -pin_name $port -layer met2 -location [list $x $die_bottom] -force_to_die_boundary
  }
}

# Core clock, in the middle of the channel between P1 and P2
set p1_right [expr {[[[lindex $partitions 1] getBBox] xMax] / double($dbu)}]
set p2_left [expr {[[[lindex $partitions 2] getBBox] xMin] / double($dbu)}]
place_pin -pin_name core_clk -layer met2 -location [list [expr {($p1_right + $p2_left) / 2}] $die_bottom] -force_to_die_boundary

# Output slots and fast command, 13 met2 tracks apart, centred on the gaps of the macro field
spread_pins [concat [ports_matching {^slot_}] [ports_matching {^fast_cmd}]] met2 north [expr {($die_left + $die_right) / 2}] 5.98

# Side pins, facing the south band
set partition_top [expr {[[[lindex $partitions 0] getBBox] yMax] / double($dbu)}]
set band_middle [expr {$partition_top + $::env(TOP_SIDE_PIN_HEIGHT)}]

# AHB-Lite on the east, with hclk amid its ports, three met3 tracks apart
set ahb [ports_matching {^h}]
set ahb [lsearch -all -inline -not -exact $ahb hclk]
set half [expr {[llength $ahb] / 2}]
spread_pins [concat [lrange $ahb 0 $half-1] hclk [lrange $ahb $half end]] met3 east $band_middle 2.04

# Reset and test on the west, ten met3 tracks apart
spread_pins [concat core_rst_n scan_en test_mode [ports_matching {^scan_in}] [ports_matching {^scan_out}]] met3 west $band_middle 6.80

# Every port must have a pin by now.
foreach bterm [$block getBTerms] {
  set placed [lmap bpin [$bterm getBPins] { expr {[$bpin getPlacementStatus] ni {NONE UNPLACED}} }]
  if {1 ni $placed} {
    error "port [$bterm getName] has no pin"
  }
}
