# Routing of the fix in a scratch session from the patched DEF. Every start net that the fix
# leaves alone is held as special wiring, which the router does not touch. The router sees the
# new nets, the cut nets and the tapped nets. scripts/eco_splice.py then writes their wiring
# into the patched DEF.
#
# A tapped net whose wiring stays on met1 to met3 keeps that wiring as its own in this session,
# and the router only adds the branch to the new pin. A tapped net with wires above met3 would
# lose them to a router held to met3, so it is held too, and the new pin and one of its old
# pins form a branch net of their own, which the splice adds to the tapped net.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(RESULTS_DIR)/1_patch.def

set block [ord::get_db_block]

# The nets of the fix
set routed {}
set tapped {}
set lists [open $::env(RESULTS_DIR)/eco_nets.txt]
while {[gets $lists line] >= 0} {
  lassign $line kind name
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 971 "ECO route: no net $name" }
  if {$kind eq "tap"} { lappend tapped $net } else { lappend routed $net }
}
close $lists

# Pins that an earlier attempt could not reach
set excluded {}
if {[file exists $::env(RESULTS_DIR)/eco_exclude.txt]} {
  set file [open $::env(RESULTS_DIR)/eco_exclude.txt]
  while {[gets $file line] >= 0} { lappend excluded $line }
  close $file
}

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc above_met3 {wire} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[$shape getTechVia] getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getName] in {met4 met5}} { return 1 }
  }
  return 0
}

# Tapped nets: joined where they stay below met4, branched otherwise. A branch takes the new
# pin and the old pin nearest to it. The old pin's contacts are left out of the held wiring
# here, so that the router can reach the pin beside them.
array set tap_box {}
set joins [open $::env(RESULTS_DIR)/eco_joins.txt w]
set branches [open $::env(RESULTS_DIR)/eco_branches.txt w]
set number 0
foreach net $tapped {
  if {![above_met3 [$net getWire]]} {
    puts $joins [$net getName]
    lappend routed $net
    continue
  }
  set new_pins {}
  set old_pins {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[string match spare_* $name]} {
      lappend new_pins $iterm
    } elseif {[lsearch -exact $excluded $name] < 0} {
      lappend old_pins $iterm
    }
  }
  foreach iterm $new_pins {
    set here [center $iterm]
    set nearest ""
    foreach other $old_pins {
      set there [center $other]
      set d [expr {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
        set tap $other
      }
    }
    if {$nearest eq ""} { utl::error FLW 972 "ECO route: no pin of [$net getName] is left to branch from" }
    set branch [odb::dbNet_create $block eco2_branch_$number]
    $branch setSigType [$net getSigType]
    $iterm disconnect
    $iterm connect $branch
    $tap disconnect
    $tap connect $branch
    lappend tap_box($net) [$tap getBBox]
    puts $branches "eco2_branch_$number [$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$tap getInst] getName]/[[$tap getMTerm] getName]"
    lappend routed $branch
    incr number
  }
}
close $joins
close $branches

# Held nets: their wires become special wiring. A via shape gives its extent, so its origin is
# found from the via's lowest corner.
array set via_corner {}
proc via_low {via} {
  if {![info exists ::via_corner($via)]} {
    set low_x ""
    set low_y ""
    foreach box [$via getBoxes] {
      if {$low_x eq "" || [$box xMin] < $low_x} { set low_x [$box xMin] }
      if {$low_y eq "" || [$box yMin] < $low_y} { set low_y [$box yMin] }
    }
    set ::via_corner($via) [list $low_x $low_y]
  }
  return $::via_corner($via)
}

set held 0
set held_wires {}
set left_out [open $::env(RESULTS_DIR)/eco_left_out.txt w]
foreach net [$block getNets] {
  if {[lsearch -exact $routed $net] >= 0} {
    if {[$net getWire] ne "NULL" && [lsearch -exact $tapped $net] < 0} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  lappend held_wires $swire
  set boxes {}
  if {[info exists tap_box($net)]} { set boxes $tap_box($net) }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set contact 0
      foreach box $boxes {
        if {[[$via getBottomLayer] getName] eq "li1" && $x >= [$box xMin] && $x <= [$box xMax] &&
            $y >= [$box yMin] && $y <= [$box yMax]} { set contact 1 }
      }
      if {$contact} {
        puts $left_out "[$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        continue
      }
      lassign [via_low $via] low_x low_y
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - $low_x}] [expr {[$shape yMin] - $low_y}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
close $left_out
puts "ECO route: $held nets held, [llength $routed] routed"

# New wiring on met1 to met3 only
set_routing_layers -signal met1-met3
global_route -guide_file $::env(RESULTS_DIR)/eco_route.guide -verbose
detailed_route -bottom_routing_layer met1 -top_routing_layer met3 \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# The held wiring is dropped again, since only the routed nets are taken from this session
foreach swire $held_wires { odb::dbSWire_destroy $swire }
write_def $::env(RESULTS_DIR)/2_scratch.def
