# Spare cells for metal-only fixes
# Clusters sit on logic cells or free rows, chosen by a greedy cover of the logic and of points
# of the free rows, with more where a cell is still out of reach and without those that no
# cell needs. A cluster spans 17 um of two rows and legalisation moves it a little, so clusters
# are placed for 15 um less than SPARE_REACH. Every input is tied low through the cluster's tie
# cell, the flop's clock and reset too, and every output is open. A fix that takes the flop joins its clock pin to the leaf net of the registers
# beside it (Design plan, "Spare cells").
#
# SPARE_MIX gives master and count for each cluster, SPARE_PITCH the square in which candidate
# sites are taken, SPARE_CHANNEL the widest gap between two macros that counts as a channel and
# SPARE_CLEARANCE the room a site keeps from a blocked area, in um. The spares take no part in
# repair, resizing or scan.

# The flow sources this inside a procedure, so its names live in a namespace of their own.
namespace eval spares {
  # Shared with the procedures below
  variable dbu
  variable zones
  variable pitch
  variable target
  variable cells
  variable anchors
  variable buckets

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
  set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
  set channel [expr {round($::env(SPARE_CHANNEL) * $dbu)}]
  set library [ord::get_db]

  set spread [expr {round(15 * $dbu)}]
  set target [expr {$reach - $spread}]

  # Blocked areas: placement blockages and the gaps between facing macros. Legalisation may
  # put a cell into a soft blockage, and moved a cluster's cells up to a row from the two rows
  # that it is placed in, so a site keeps 10 um from a soft blockage across the rows. A macro's
  # halo, a hard blockage or a gap between macros takes no cell that legalisation moves, and
  # 4.5 um serves there.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set zones {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set clearance [expr {[$blockage isSoft] ? 10.0 : 4.5}]
    foreach macro $macros {
      if {[$box xMin] <= [$macro xMin] && [$box yMin] <= [$macro yMin] &&
          [$box xMax] >= [$macro xMax] && [$box yMax] >= [$macro yMax]} {
        set clearance 4.5
      }
    }
    lappend zones [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $clearance]
  }
  foreach a $macros {
    foreach b $macros {
      set low [expr {max([$a yMin], [$b yMin])}]
      set high [expr {min([$a yMax], [$b yMax])}]
      set gap [expr {[$b xMin] - [$a xMax]}]
      if {$high > $low && $gap > 0 && $gap < $channel} {
        lappend zones [list [$a xMax] $low [$b xMin] $high 4.5]
      }
      set left [expr {max([$a xMin], [$b xMin])}]
      set right [expr {min([$a xMax], [$b xMax])}]
      set gap [expr {[$b yMin] - [$a yMax]}]
      if {$right > $left && $gap > 0 && $gap < $channel} {
        lappend zones [list $left [$a yMax] $right [$b yMin] 4.5]
      }
    }
  }

  # A cluster spans about 17 um of the site's row and the row below, so a site keeps
  # SPARE_CLEARANCE um from a blocked area along the rows, and the zone's own clearance across
  # them.
  proc blocked {x y} {
    variable dbu
    variable zones
    set dx [expr {round($::env(SPARE_CLEARANCE) * $dbu)}]
    foreach zone $zones {
      lassign $zone x1 y1 x2 y2 clearance
      set dy [expr {round($clearance * $dbu)}]
      if {$x > $x1 - $dx && $x < $x2 + $dx && $y > $y1 - $dy && $y < $y2 + $dy} {
        return 1
      }
    }
    return 0
  }

  # Logic cells, and the ones a cluster may stand on
  proc physical {master} {
    expr {[$master getType] ne "CORE" || [regexp {__(conb|diode|decap|fill|tap)} [$master getName]]}
  }
  set cells {}
  set anchors {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical $master] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set cell [list [$box xCenter] [$box yCenter] $inst]
    lappend cells $cell
    if {![blocked [$box xCenter] [$box yCenter]]} { lappend anchors $cell }
  }
  if {![llength $anchors]} {
    utl::error FLW 961 "Spares: no logic cell outside the blocked areas"
  }

  # Points of the free rows, every SPARE_PITCH along every eighth row. Repair and the clock tree
  # add cells after this stage, wherever a long net runs, so the free rows are covered as well
  # as the logic that stands today. A cluster may stand on such a point too.
  set macros_boxes [lmap box $macros { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  set free 0
  set index 0
  foreach row [$block getRows] {
    if {[incr index] % 8} continue
    set box [$row getBBox]
    set y [$box yCenter]
    for {set x [expr {[$box xMin] + $pitch / 2}]} {$x < [$box xMax]} {incr x $pitch} {
      set inside 0
      foreach macro $macros_boxes {
        lassign $macro x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
          set inside 1
          break
        }
      }
      if {$inside || [blocked $x $y]} continue
      set point [list $x $y {}]
      lappend cells $point
      lappend anchors $point
      incr free
    }
  }
  puts "Spares: [llength $anchors] places to cover, $free of them points of the free rows"

  proc nearest {x y candidates} {
    set best {}
    set distance inf
    foreach candidate $candidates {
      set d [expr {hypot([lindex $candidate 0] - $x, [lindex $candidate 1] - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $candidate
      }
    }
    return $best
  }

  # Cells in squares of SPARE_PITCH, for the search of those in reach of a point
  proc bucket {list} {
    variable pitch
    set buckets [dict create]
    set index 0
    foreach cell $list {
      dict lappend buckets [expr {[lindex $cell 0] / $pitch}],[expr {[lindex $cell 1] / $pitch}] $index
      incr index
    }
    return $buckets
  }
  set buckets [bucket $cells]
  proc in_reach {x y} {
    variable buckets
    variable cells
    variable pitch
    variable target
    set span [expr {$target / $pitch + 1}]
    set found {}
    for {set i [expr {$x / $pitch - $span}]} {$i <= $x / $pitch + $span} {incr i} {
      for {set j [expr {$y / $pitch - $span}]} {$j <= $y / $pitch + $span} {incr j} {
        if {![dict exists $buckets $i,$j]} continue
        foreach index [dict get $buckets $i,$j] {
          set cell [lindex $cells $index]
          if {hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y) <= $target} { lappend found $index }
        }
      }
    }
    return $found
  }

  # Candidate sites: in each square, the free cell nearest the mean of the free cells there
  set candidates {}
  dict for {key members} [bucket $anchors] {
    set sx 0.0
    set sy 0.0
    foreach index $members {
      set sx [expr {$sx + [lindex $anchors $index 0]}]
      set sy [expr {$sy + [lindex $anchors $index 1]}]
    }
    set group [lmap index $members { lindex $anchors $index }]
    lappend candidates [nearest [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}] $group]
  }
  set coverage [lmap candidate $candidates { in_reach [lindex $candidate 0] [lindex $candidate 1] }]

  # Greedy cover: each time the candidate that brings most cells into reach. A candidate's gain
  # only falls, so the one at the head is counted again and taken if it still leads.
  array set covered {}
  set queue {}
  set index 0
  foreach reached $coverage {
    lappend queue [list [llength $reached] $index]
    incr index
  }
  set queue [lsort -integer -decreasing -index 0 $queue]
  set sites {}
  while {[llength $queue]} {
    set index [lindex $queue 0 1]
    set gain 0
    foreach cell [lindex $coverage $index] {
      if {![info exists covered($cell)]} { incr gain }
    }
    set queue [lrange $queue 1 end]
    if {$gain == 0} continue
    if {[llength $queue] && $gain < [lindex $queue 0 0]} {
      set queue [lsort -integer -decreasing -index 0 [linsert $queue 0 [list $gain $index]]]
      continue
    }
    lappend sites [lindex $candidates $index]
    foreach cell [lindex $coverage $index] { set covered($cell) 1 }
  }

  # One more site beside each cell still out of reach, furthest first. A cell that no free site
  # reaches lies in a blocked channel and is only counted.
  proc complete {sites} {
    variable cells
    variable anchors
    variable target
    set distances {}
    foreach cell $cells {
      set site [nearest [lindex $cell 0] [lindex $cell 1] $sites]
      lappend distances [expr {hypot([lindex $site 0] - [lindex $cell 0], [lindex $site 1] - [lindex $cell 1])}]
    }
    array set skip {}
    while 1 {
      set index -1
      set far $target
      set i 0
      foreach d $distances {
        if {$d > $far && ![info exists skip($i)]} {
          set far $d
          set index $i
        }
        incr i
      }
      if {$index < 0} break
      lassign [lindex $cells $index] x y
      lassign [nearest $x $y $anchors] sx sy inst
      if {hypot($sx - $x, $sy - $y) > $target} {
        set skip($index) 1
        continue
      }
      lappend sites [list $sx $sy $inst]
      set updated {}
      foreach cell $cells old $distances {
        lappend updated [expr {min($old, hypot([lindex $cell 0] - $sx, [lindex $cell 1] - $sy))}]
      }
      set distances $updated
    }
    return [list $sites $distances [array names skip]]
  }

  # Sites whose cells all have another site in reach go, those that serve fewest first.
  proc prune {sites} {
    variable cells
    variable target
    array set count {}
    set reached {}
    foreach site $sites {
      lassign $site sx sy
      set list {}
      set i 0
      foreach cell $cells {
        if {hypot([lindex $cell 0] - $sx, [lindex $cell 1] - $sy) <= $target} {
          lappend list $i
          incr count($i)
        }
        incr i
      }
      lappend reached [list [llength $list] $site $list]
    }
    set kept {}
    foreach entry [lsort -integer -index 0 $reached] {
      lassign $entry size site list
      set needed 0
      foreach i $list {
        if {$count($i) < 2} {
          set needed 1
          break
        }
      }
      if {$needed} {
        lappend kept $site
      } else {
        foreach i $list { incr count($i) -1 }
      }
    }
    return $kept
  }

  lassign [complete [prune $sites]] sites distances skipped
  set reached 0
  set worst 0
  set i 0
  foreach d $distances {
    if {$i in $skipped} {
      set worst [expr {max($worst, $d)}]
    } else {
      set reached [expr {max($reached, $d)}]
    }
    incr i
  }
  puts "Spares: [llength $sites] clusters, worst reach [format %.1f [expr {$reached / double($dbu)}]] um\
    before legalisation"
  if {[llength $skipped]} {
    utl::warn FLW 962 "Spares: [llength $skipped] cells in blocked channels stay up to\
      [format %.1f [expr {$worst / double($dbu)}]] um from a cluster"
  }

  # The clusters
  set kinds {dfrtp_1 flop nand2_1 nand2 nor2_1 nor2 xor2_1 xor2 mux2_1 mux2 a21oi_1 aoi21 \
    o21ai_1 oai21 inv_2 inv2 inv_4 inv4 buf_2 buf2 buf_4 buf4}
  set tie [$library findMaster sky130_fd_sc_hd__conb_1]
  set row [expr {round(2.72 * $dbu)}]
  set created 0
  set number 0
  foreach site $sites {
    lassign $site x y
    set low [odb::dbNet_create $block spare_${number}_low]
    set cell [odb::dbInst_create $block $tie spare_${number}_tie]
    [$cell findITerm LO] connect $low
    set members [list $cell]
    foreach {name count} $::env(SPARE_MIX) {
      set master [$library findMaster sky130_fd_sc_hd__$name]
      for {set k 0} {$k < $count} {incr k} {
        set label [dict get $kinds $name][expr {$count > 1 ? "_$k" : ""}]
        set cell [odb::dbInst_create $block $master spare_${number}_$label]
        foreach iterm [$cell getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        lappend members $cell
      }
    }
    # Side by side in the site's row and the row below, centred on the site
    set width 0
    foreach cell $members { incr width [[$cell getMaster] getWidth] }
    set left [expr {$x - $width / 4}]
    set offset 0
    foreach cell $members {
      set lane [expr {$offset < $width / 2 ? 0 : 1}]
      set column [expr {$lane ? $offset - $width / 2 : $offset}]
      $cell setLocation [expr {$left + $column}] [expr {$y - $row / 2 - $lane * $row}]
      $cell setPlacementStatus PLACED
      incr offset [[$cell getMaster] getWidth]
      $cell setDoNotTouch 1
      incr created
    }
    $low setDoNotTouch 1
    incr number
  }
  global_connect
  puts "Spares: $created cells in $number clusters"
}
