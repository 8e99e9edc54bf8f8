# ECO 1, stage 1: the netlist patch, its placement and its scan, on release 1.1's routed top
source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_start.odb 0_start.sdc

set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# Netlist patch
source $::env(ECO_DIR)/patch_procs.tcl
source $::env(RESULTS_DIR)/cone.tcl
source $::env(ECO_DIR)/rectify.tcl
puts "ECO patch: [llength $::eco_cells] cells"

# Target places: a cell that drives a start cell's pin at that cell, and every other one at
# the mean of the pins that it connects to, repeated so that cells wired only to new cells
# follow their neighbours
proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

array set target {}
foreach inst [array names ::eco_anchor] {
  set box [$::eco_anchor($inst) getBBox]
  set target($inst) [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
# A cell that drives only anchored cells goes with them.
for {set round 0} {$round < 4} {incr round} {
  foreach inst $::eco_cells {
    if {[info exists target($inst)]} continue
    set places {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} { lappend places [$other getInst] }
      }
    }
    if {![llength $places]} continue
    set anchored 1
    foreach other $places {
      if {![info exists target($other)]} { set anchored 0 }
    }
    if {!$anchored} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach other $places {
      lassign $target($other) x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set ::eco_anchor($inst) 1
    set target($inst) [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
  }
}

# A cell that reads only placed cells, such as an address decoder behind the taps, goes with
# its inputs, so that only its result travels.
proc input_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { lappend places [$other getInst] }
    }
  }
  return $places
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $::eco_cells {
    if {[info exists target($inst)] || [$inst findITerm CLK] ne "NULL"} continue
    set places [input_places $inst]
    if {![llength $places]} continue
    set sum_x 0.0
    set sum_y 0.0
    set known 1
    foreach other $places {
      if {[info exists target($other)]} {
        lassign $target($other) x y
      } elseif {[lsearch -exact $::eco_cells $other] < 0 && [$other isPlaced]} {
        set box [$other getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      } else {
        set known 0
        break
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {!$known} continue
    set ::eco_anchor($inst) 1
    set target($inst) [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
  }
}

for {set round 0} {$round < 20} {incr round} {
  foreach inst $::eco_cells {
    if {[info exists ::eco_anchor($inst)]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$net getITermCount] > 40} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[info exists target($other_inst)]} {
          lassign $target($other_inst) x y
        } elseif {[lsearch -exact $::eco_cells $other_inst] < 0 && [$other_inst isPlaced]} {
          lassign [pin_center $other] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count} {
      set target($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Fill out of the way, then legal sites for the new cells alone
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed_fill 0
foreach inst $::eco_cells {
  if {![info exists target($inst)]} { utl::error FLW 957 "ECO: [$inst getName] connects to nothing placed" }
  lassign $target($inst) x y
  incr removed_fill [eco_clear_fill $inst $x $y]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $row_height / 2)}]
  $inst setPlacementStatus PLACED
}
puts "ECO fill removed: $removed_fill cells"

set locked [eco_lock_start $::eco_cells]
source $::env(PROJECT_DIR)/flow/common/tie_padding.tcl
detailed_placement
eco_release_start $locked
check_placement -verbose

# Clock: each new register on the nearest leaf of the core_clk tree, at most eight on one
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set new_flops {}
foreach inst $::eco_cells {
  if {[$inst findITerm SCD] ne "NULL"} { lappend new_flops $inst }
}
set leaf_flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_flops $inst] >= 0} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
  set net [$clock getNet]
  if {$net eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_core_clk$} [$net getName]]} continue
  lappend leaf_flops [list {*}[inst_center $inst] $inst]
}
array set added_sinks {}
foreach flop $new_flops {
  lassign [inst_center $flop] x y
  set ranked {}
  foreach candidate $leaf_flops {
    lassign $candidate cx cy inst
    lappend ranked [list [expr {abs($cx - $x) + abs($cy - $y)}] $inst]
  }
  foreach candidate [lsort -real -index 0 $ranked] {
    set inst [lindex $candidate 1]
    set leaf [[$inst findITerm CLK] getNet]
    set name [$leaf getName]
    if {![info exists added_sinks($name)]} { set added_sinks($name) 0 }
    if {$added_sinks($name) >= 8} continue
    incr added_sinks($name)
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SCE] disconnect
    [$flop findITerm SCE] connect [[$inst findITerm SCE] getNet]
    break
  }
}
foreach name [lsort [array names added_sinks]] {
  puts "ECO clock: $added_sinks($name) new registers on $name"
}

# Scan: the new registers as one segment of the nearest core_clk chain. The segment goes in
# ahead of the chain flop whose link in costs the least wire, and takes over that link.
set chain_of {}
set listing [open $::env(START_DIR)/scan_chains.txt]
while {[gets $listing line] >= 0} {
  regexp {^(\S+) (.*)$} $line -> chain name
  if {$chain == 8 || $chain == 9} { lappend chain_of $chain $name }
}
close $listing

set order {}
set remaining $new_flops
set best ""
set best_cost inf
foreach {chain name} $chain_of {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 958 "ECO: chain flop $name is not in the design" }
  set link [[$inst findITerm SCD] getNet]
  set driver ""
  foreach iterm [$link getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} continue
  lassign [inst_center $driver] dx dy
  lassign [inst_center $inst] sx sy
  foreach flop $new_flops {
    lassign [inst_center $flop] fx fy
    set cost [expr {abs($fx - $dx) + abs($fy - $dy) + abs($fx - $sx) + abs($fy - $sy)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $chain $inst $driver]
    }
  }
}
lassign $best chain successor driver

# Nearest neighbour order from the link's driver to the successor
lassign [inst_center $driver] x y
while {[llength $remaining]} {
  set ranked {}
  foreach flop $remaining {
    lassign [inst_center $flop] fx fy
    lappend ranked [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
  }
  set next [lindex [lsort -real -index 0 $ranked] 0 1]
  lappend order $next
  set remaining [lsearch -all -inline -exact -not $remaining $next]
  lassign [inst_center $next] x y
}

set link [[$successor findITerm SCD] getNet]
[$successor findITerm SCD] disconnect
set previous $link
foreach flop $order {
  [$flop findITerm SCD] connect $previous
  set previous [[$flop findITerm Q] getNet]
}
[$successor findITerm SCD] connect $previous

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set start_listing [open $::env(START_DIR)/scan_chains.txt]
set listed 0
while {[gets $start_listing line] >= 0} {
  regexp {^(\S+) (.*)$} $line -> number name
  if {$number == $chain && $name eq [$successor getName]} {
    set listed 1
    foreach flop $order {
      puts $listing "$chain [$flop getName]"
    }
  }
  puts $listing $line
}
close $start_listing
close $listing
if {!$listed} { utl::error FLW 959 "ECO: [$successor getName] is not in the chain list" }
puts "ECO scan: [llength $order] registers into chain $chain ahead of [$successor getName]"

global_connect
set names [open $::env(RESULTS_DIR)/eco_cells.txt w]
foreach inst $::eco_cells {
  puts $names [$inst getName]
}
close $names
set added [expr {[llength [$block getInsts]] - $start_cells + $removed_fill}]
puts "ECO stage 1: $added cells added, $removed_fill fill cells removed"
write_db $::env(RESULTS_DIR)/1_patch.odb
