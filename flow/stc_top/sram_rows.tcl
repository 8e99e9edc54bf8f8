# Bottom edge of an SRAM row on the router's grid
# The global router's cells are 15 met2 tracks (6.9 um) high, and the SRAM pins route best
# where the macro covers only about 0.8 um of the router cell at its edge (0.8 and 1.5 um
# routed in our layouts, 2.5 and 3.6 um overflowed). The write port's edge matters most, since
# its pins crowd the outer corner of each macro: the south edge of row A and the north edge of
# row B. Each row goes to the first placement row at or above its target that puts that edge
# 0.5 to 1.5 um into its router cell, so that no row lands below the gap it must keep.
proc sram_row_bottom {target edge core_bottom row_height sram_height} {
  set first [expr {int(ceil(($target - $core_bottom) / $row_height - 1e-6))}]
  set best {}
  for {set step 0} {$step <= 6} {incr step} {
    set bottom [expr {$core_bottom + ($first + $step) * $row_height}]
    if {$edge eq "north"} {
      set offset [expr {fmod($bottom + $sram_height, 6.9)}]
    } else {
      set offset [expr {6.9 - fmod($bottom, 6.9)}]
    }
    if {$offset >= 0.5 && $offset <= 1.5} {
      return $bottom
    }
    set miss [expr {abs($offset - 0.8)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $bottom]
    }
  }
  lindex $best 1
}
