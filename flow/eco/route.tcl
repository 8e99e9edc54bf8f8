# ECO, second stage: repair, routing and fill of the nets that the patch touched
source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_patch.odb 0_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set new_cells {}
set names [open $::env(RESULTS_DIR)/eco_cells.txt]
while {[gets $names name] >= 0} {
  lappend new_cells [$block findInst $name]
}
close $names

proc touched_nets {cells} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend nets $net }
    }
  }
  lsort -unique $nets
}

source $::env(ECO_DIR)/patch_procs.tcl
set locked [eco_lock_start $new_cells]
global_route -start_incremental

# Repair on the touched nets alone: every other cell and net is held as it is, and start cells
# stay locked until the end.
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} { $inst setDoNotTouch 1 }
}
set touched [touched_nets $new_cells]
foreach net [$block getNets] {
  if {[lsearch -exact $touched $net] < 0} { $net setDoNotTouch 1 }
}
estimate_parasitics -placement
set before [llength [$block getInsts]]
# The placement estimates read slews of the patch's long nets about a third below their routed
# values, so repair keeps half of each limit in hand where the base layout keeps a fifth.
repair_design -slew_margin 50 -cap_margin 50
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)

# The patch is every cell that repair could change: its own, less any that repair took out, and
# those that repair added.
set new_cells {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} { lappend new_cells $inst }
}
puts "ECO repair: [expr {[llength [$block getInsts]] - $before}] cells added"

foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

# Repair cells go to legal sites, with fill taken out where they land.
set removed_fill 0
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  incr removed_fill [eco_clear_fill $inst $x $y]
}
puts "ECO fill removed for repair: $removed_fill cells"
source $::env(PROJECT_DIR)/flow/common/tie_padding.tcl
detailed_placement
check_placement -verbose

# The touched nets lose their wires and are routed again, globally and then in detail.
set touched [touched_nets $new_cells]
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO route: [llength $touched] nets rerouted"
global_route -end_incremental -guide_file $::env(RESULTS_DIR)/route.guide

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas on the rerouted nets. The repair takes no margin here: with one it would also
# change the hundreds of start nets that pass the rule by less than the base layout's margin.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill back into the gaps that the patch left
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_release_start $locked

set names [open $::env(RESULTS_DIR)/eco_cells_final.txt w]
foreach inst $new_cells {
  puts $names [$inst getName]
}
close $names
write_db $::env(RESULTS_DIR)/2_route.odb
