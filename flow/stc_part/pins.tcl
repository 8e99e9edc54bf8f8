# Pin plan: module cells on the south edge in lane order, everything else on the north edge,
# with the clock at its middle

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set layer [[$block getTech] findLayer met2]
set tracks [[$block findTrackGrid $layer] getGridX]
set ::pin_track_origin [lindex $tracks 0]
set ::pin_track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set ::pin_length [ord::microns_to_dbu 0.8]
set south_y [expr {[$die yMin] + $::pin_length / 2}]
set north_y [expr {[$die yMax] - $::pin_length / 2}]

# Bits of each named port, in index order
proc port_bits {block names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [$block getBTerms] {
      regsub {\[[0-9]+\]$} [$bterm getName] {} base
      if {$base eq $name} { lappend found [$bterm getName] }
    }
    if {![llength $found]} { utl::error FLW 901 "Pin plan: no port $name" }
    lappend bits {*}[lsort -dictionary $found]
  }
  return $bits
}

# Nearest met2 track to x, in DBU
proc on_track {x} {
  expr {$::pin_track_origin + round(($x - $::pin_track_origin) / $::pin_track_pitch) * $::pin_track_pitch}
}

# Spreads pins evenly between two x positions on one edge, each on a met2 track.
# Positions are in DBU, and y is the centre of the pins, half a pin inside the die.
proc place_along {names y x_low x_high} {
  set step [expr {double($x_high - $x_low) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [on_track [expr {$x_low + ($index + 0.5) * $step}]]
    place_pin -pin_name $name -layer met2 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -pin_size [list 0.14 [ord::dbu_to_microns $::pin_length]]
    incr index
  }
}

# South edge
set south [port_bits $block {cell_in}]
place_along $south $south_y [$core xMin] [$core xMax]

# North edge
# Inputs run from the west end and outputs end at the east end. The list is split at its
# middle, so that both halves of the edge have the same pin pitch.
set north [port_bits $block {
  core_rst_n test_mode scan_en scan_in module_id cfg_write cfg_addr cfg_wdata beat tap_sel density
  cfg_rdata tap_cells obj_data scan_out
}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set gap [expr {4 * $::pin_track_pitch}]
set half [expr {([llength $north] + 1) / 2}]
place_along [lrange $north 0 $half-1] $north_y [$core xMin] [expr {$middle - $gap}]
place_along {core_clk} $north_y [expr {$middle - $::pin_track_pitch}] [expr {$middle + $::pin_track_pitch}]
place_along [lrange $north $half end] $north_y [expr {$middle + $gap}] [$core xMax]

# Every signal port must be in the plan.
set planned [expr {[llength $south] + [llength $north] + 1}]
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
}
if {$planned != $signals} { utl::error FLW 902 "Pin plan: $planned of $signals ports placed" }
