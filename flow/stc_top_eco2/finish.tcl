# The spliced layout of the fix as the flow's fill stage: read from the DEF, checked for new
# wiring where the routing session had left out a tapped net's contacts, and saved
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(RESULTS_DIR)/2_route.def
set block [ord::get_db_block]

# The contacts that the routing session left out of a branched net stay in the layout. Wiring
# of another net routed over them would short, so none may come within the minimum met1
# spacing of them.
set spacing 140
set left_out {}
set file [open $::env(RESULTS_DIR)/eco_left_out.txt]
while {[gets $file line] >= 0} { lappend left_out $line }
close $file

set routed {}
set file [open $::env(RESULTS_DIR)/eco_nets.txt]
while {[gets $file line] >= 0} { lappend routed [lindex $line 1] }
close $file

set shorts 0
foreach name $routed {
  set net [$block findNet $name]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ne "met1"} continue
    foreach item $left_out {
      lassign $item owner x0 y0 x1 y1
      if {$owner eq $name} continue
      if {[$shape xMax] + $spacing <= $x0 || [$shape xMin] - $spacing >= $x1} continue
      if {[$shape yMax] + $spacing <= $y0 || [$shape yMin] - $spacing >= $y1} continue
      puts "ECO finish: $name passes within [expr {$spacing / 1000.0}] um of $owner's contact at ($x0 $y0 $x1 $y1)"
      incr shorts
    }
  }
}
if {$shorts} { utl::error FLW 981 "ECO finish: $shorts shapes too close to tapped nets' contacts" }
puts "ECO finish: no other net's wiring near the [llength $left_out] contacts left out of routing"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
