# Bottom edge of an SRAM row on the router's grid
# The global router's cells are 15 met2 tracks (6.9 um) high, and the SRAM pins route best
# where the macro covers only about 0.8 um of the router cell at its edge (2.5 and 3.6 um
# overflow there). The write port's edge matters most, since its pins crowd the outer corner
# of each macro: the south edge of row A and the north edge of row B. Each row is moved north
# to the nearest placement row that puts that edge about 0.8 um into its router cell.
proc sram_row_bottom {target edge core_bottom row_height sram_height} {
  set best {}
  for {set step 0} {$step <= 6} {incr step} {
    set bottom [expr {$core_bottom + (round(($target - $core_bottom) / $row_height) + $step) * $row_height}]
    if {$edge eq "north"} {
      set offset [expr {fmod($bottom + $sram_height, 6.9)}]
    } else {
      set offset [expr {6.9 - fmod($bottom, 6.9)}]
    }
    set cost [expr {abs($offset - 0.8) + abs($bottom - $target) / 100.0}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $bottom]
    }
  }
  lindex $best 1
}
