# Slew and load on the routed wires
# The last repair ahead of this stage judged nets by their global routes. Detailed routing then
# lengthened some of them by half again (a tree of 1,340 um routed in 2,248 um), and its own
# antenna passes hung diodes on others, so 38 pins of the freeze layout ended over the slew
# limit at ss. Here the routed wires are extracted with the slow corner's rules, the nets over a
# limit are repaired, and the cells and nets that changed are placed and routed again. The new
# nets were judged on estimates, and routing them again moves wires of their neighbours, so a
# round runs again until repair finds nothing to change on the routed wires. The changes fall by
# about half a round. The top took five rounds at version 3, and with the power recovery after
# its tree it still changed 11 cells in the sixth, so ten rounds are allowed. Where
# ROUTE_REPAIR_SETUP_MARGIN is set, setup is repaired in each round as well.
set block [ord::get_db_block]

# Buffers and inverters that drive a pin bounded by ROUTE_REPAIR_SDC (::route_bounded_pins),
# back to the first other cell, take drive 8 while the pin misses the setup margin. Repair
# left such a path on drive 2 and 4 cells as it stood, since it rated the gain under its cost.
proc size_up_bounded_paths {} {
  set db [ord::get_db]
  set sized 0
  foreach pin $::route_bounded_pins {
    set slack [get_property $pin slack_max]
    if {[string match -nocase *inf* $slack] || $slack >= $::env(ROUTE_REPAIR_SETUP_MARGIN)} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set inst [[$net getFirstOutput] getInst]
      if {![regexp {^(sky130_fd_sc_hd__(?:clk)?(?:buf|inv))_([0-9]+)$} [[$inst getMaster] getName] -> family drive]} {
        break
      }
      if {$drive < 8} {
        # unlocked, so that legalisation can move the larger cell off its neighbours
        $inst swapMaster [$db findMaster ${family}_8]
        $inst setPlacementStatus PLACED
        incr sized
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $sized
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1]
source $::env(PROJECT_DIR)/flow/common/tie_padding.tcl
source $::env(PROJECT_DIR)/flow/common/dead_buffers.tcl

if {[info exists ::env(ROUTE_REPAIR_SDC)]} {
  source $::env(ROUTE_REPAIR_SDC)
}
set setup_repair [info exists ::env(ROUTE_REPAIR_SETUP_MARGIN)]
set settled 0
for {set round 1} {$round <= 10} {incr round} {
  extract_parasitics -ext_model_file $::env(ROUTE_REPAIR_RULES)
  write_spef $::env(RESULTS_DIR)/route_repair.spef
  read_spef $::env(RESULTS_DIR)/route_repair.spef

  set masters [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }

  global_route -start_incremental
  if {$round == 1 && [info exists ::env(POWER_RECOVERY_ROUTE_MARGIN)]} {
    set ::power_recovery_margin $::env(POWER_RECOVERY_ROUTE_MARGIN)
    set ::power_recovery_hold_margin $::env(POWER_RECOVERY_ROUTE_HOLD_MARGIN)
    source $::env(PROJECT_DIR)/flow/common/power_recovery.tcl
  }
  repair_design -slew_margin $::env(ROUTE_REPAIR_MARGIN) -cap_margin $::env(ROUTE_REPAIR_MARGIN)
  # Buffers are not removed, since a removal joins two routed nets without a cell to show it.
  if {$setup_repair} {
    repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -skip_pin_swap \
      -skip_buffer_removal
  }
  if {[info exists ::route_bounded_pins]} {
    puts "Route repair, round $round: [size_up_bounded_paths] cells on bounded paths take drive 8"
  }
  set fed [remove_dead_buffers $block]

  # Cells that repair added or resized
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  # The padding of tie cells is not checked here: diodes of the route's antenna passes stand
  # beside some of them already, and only the new cells move.
  detailed_placement
  # By name, since a buffer without a load may have been removed since
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
  }

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets $net }
    }
  }
  set nets [lsort -unique [concat $nets $fed]]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "Route repair, round $round: [llength $changed] cells added or resized,\
    [llength $fed] buffers without a load removed, [llength $nets] nets routed again"
  global_route -end_incremental

  # Nets that repair left without wires, whatever changed them
  set unwired {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unwired [$net getName]
    }
  }
  if {[llength $unwired]} {
    puts "Route repair, round $round: [llength $unwired] more nets without wires are routed again,\
      such as [join [lrange $unwired 0 4] {, }]"
  }
  if {![llength $changed] && ![llength $fed] && ![llength $unwired]} {
    set settled 1
    break
  }
  # A setup repair that keeps no change still takes off the wires of the nets that it tried,
  # so a path just short of the margin would lose them in every round. Once a round changes
  # no cell, setup is not repaired again.
  if {![llength $changed]} {
    set setup_repair 0
  }

  detailed_route {*}$route_args
  for {set antenna_round 0} {$antenna_round < 3 && [check_antennas]} {incr antenna_round} {
    repair_antennas
    detailed_route {*}$route_args
  }
}
if {!$settled} {
  utl::error FLW 941 "Route repair: still changing cells after [expr {$round - 1}] rounds"
}
set dead [dead_buffers $block]
if {[llength $dead]} {
  utl::error FLW 942 "Route repair: [llength $dead] buffers without a load remain, such as [[lindex $dead 0] getName]"
}
