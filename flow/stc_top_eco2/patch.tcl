# Version 3 on the spares of release 2.1's routed top: the netlist edits, their clusters and
# the slew of every new branch at the slow corner before routing
source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_start.odb 0_start.sdc
source $::env(ECO_DIR)/fix.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 961 "ECO: no instance $name in the start layout" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 962 "ECO: no net $name in the start layout" }
  return $net
}

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of the start layout that the fix reads, by register pin or by name
array set start_net {}
foreach {alias kind name pin} $fix_taps {
  switch $kind {
    pin { set net [[[find_inst $name] findITerm $pin] getNet] }
    net { set net [find_net $name] }
  }
  if {$net eq "NULL"} { utl::error FLW 963 "ECO: $name $pin has no net" }
  set start_net($alias) $net
}

# Spare clusters and what is free in each
array set cluster_cells {}
array set cluster_place {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> number kind]} continue
  set cluster_cells($number,$kind) $inst
  if {$kind eq "tie"} {
    set cluster_place($number) [center [$inst findITerm LO]]
  }
}

# Where each anchor net can be tapped: the rectangles of its wiring, or its pins where it has
# no wiring
array set tap_boxes {}
foreach alias [array names start_net] {
  set boxes {}
  set wire [$start_net($alias) getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  foreach iterm [$start_net($alias) getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set tap_boxes($alias) $boxes
}

proc box_distance {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}
}

# The cluster of each group: the one nearest, in sum over the group's anchor nets, to the
# wiring of each such net, among clusters not yet taken
set taken {}
set chosen {}
foreach {group gates} $fix_groups {
  set near {}
  set best ""
  foreach number [array names cluster_place] {
    if {[lsearch -exact $taken $number] >= 0} continue
    set here $cluster_place($number)
    set cost 0
    foreach alias [dict get $fix_anchors $group] {
      set nearest ""
      foreach box $tap_boxes($alias) {
        set d [box_distance $here $box]
        if {$nearest eq "" || $d < $nearest} { set nearest $d }
      }
      incr cost $nearest
      dict set near $number $alias $nearest
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $number
      set best_cost $cost
    }
  }
  lappend taken $best
  dict set chosen $group $best
  foreach {alias d} [dict get $near $best] {
    puts [format "  %-12s %-24s %.1f um" $alias [$start_net($alias) getName] [expr {$d / double($dbu)}]]
  }
  puts -nonewline ""
  puts [format "ECO cluster: %-5s spare_%d at (%.1f, %.1f), %.1f um summed to %d nets" $group $best \
    {*}[lmap v $cluster_place($best) {expr {$v / double($dbu)}}] [expr {$best_cost / double($dbu)}] \
    [llength [dict get $fix_anchors $group]]]
}

# New nets and the edits. A spare's unused inputs stay on its cluster's tie net.
array set new_net {}
proc fix_net {alias} {
  if {[info exists ::start_net($alias)]} { return $::start_net($alias) }
  if {![info exists ::new_net($alias)]} {
    set ::new_net($alias) [odb::dbNet_create $::block $alias]
  }
  return $::new_net($alias)
}

set used {}
set table [open $::env(RESULTS_DIR)/eco_gates.txt w]
foreach {group gates} $fix_groups {
  set number [dict get $chosen $group]
  foreach {gate kind connections} $gates {
    if {![info exists cluster_cells($number,$kind)]} { utl::error FLW 964 "ECO: cluster $number has no $kind" }
    set inst $cluster_cells($number,$kind)
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    foreach {pin alias} $connections {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { utl::error FLW 965 "ECO: [$inst getName] has no pin $pin" }
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect [fix_net $alias]
    }
    lappend used $inst
    puts $table "$gate [$inst getName] [[$inst getMaster] getName] $group $connections"
  }
}
close $table

# Start pins that a new net drives from now on. Their old nets are cut.
set cut {}
foreach {name pin alias} $fix_sinks {
  set iterm [[find_inst $name] findITerm $pin]
  lappend cut [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [fix_net $alias]
}
puts "ECO patch: [llength $used] spares used, [array size new_net] new nets"

# Lists for the routing stage: the new nets, the start nets that lost a pin (cut), and the
# start nets that gained one (tapped)
set lists [open $::env(RESULTS_DIR)/eco_nets.txt w]
foreach alias [lsort [array names new_net]] { puts $lists "new $alias" }
foreach inst $used {
  set tie [$block findNet [regsub {_[a-z0-9]+$} [$inst getName] _low]]
  if {[lsearch -exact $cut [$tie getName]] < 0} { lappend cut [$tie getName] }
}
foreach name $cut { puts $lists "cut $name" }
foreach alias [lsort [array names start_net]] {
  if {[lsearch -exact $cut [$start_net($alias) getName]] < 0} { puts $lists "tap [$start_net($alias) getName]" }
}
close $lists

# Slew of every new branch at the slow corner, from the placement's estimate of each net's
# wire with the driver that it really has
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/eco_slew_estimate.rpt w]
puts $report [format "%-28s %-34s %8s %8s" net driver slew_ns cap_pf]
foreach alias [concat [lsort [array names new_net]] [lsort [array names start_net]]] {
  set net [fix_net $alias]
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])" }
    if {![$iterm isInputSignal] || $pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  puts $report [format "%-28s %-34s %8.3f" [$net getName] $driver $worst]
}
close $report

write_db $::env(RESULTS_DIR)/1_patch.odb
write_def $::env(RESULTS_DIR)/1_patch.def
