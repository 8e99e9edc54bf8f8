# Flat timing of stc_top, one mode and one corner a session, from the project's root

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# Last number of a one-line report, or an error if the report has none
proc reported {command} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9]+\.[0-9]+|-?[0-9]+)\s*$} [string trim $text] - value]} {
    error "unreadable report from '$command': [string trim $text]"
  }
  return $value
}

if {[catch {
  # Libraries and both levels
  foreach liberty $::env(FLAT_LIBERTY) { read_liberty $liberty }
  read_verilog $::env(FLAT_PART_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  if {![link_design stc_top]} { error "stc_top does not link" }

  set missing {}
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
      lappend missing [get_property $cell ref_name]
    }
  }
  if {[llength $missing]} { error "cells without a timing model: [lsort -unique $missing]" }

  set partitions [get_cells -filter "ref_name == stc_part" *]
  if {![llength $partitions]} { error "stc_top holds no stc_part instance" }
  set memories [get_cells -filter "is_memory == 1 || is_macro == 1" *]

  # Parasitics
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $partitions {
    read_spef -path [get_full_name $instance] $::env(FLAT_PART_SPEF)
  }

  # A driver without parasitics fails the run unless nothing loads it (a tie cell's spare
  # output, an adder's unused carry).
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set file [open $reports/annotation.rpt w]
  puts $file $annotation
  close $file
  if {[llength [regexp -all -inline {Found [0-9]+ (?:partially )?unannotated drivers} $annotation]] != 2} {
    error "unreadable parasitic annotation report, see $reports/annotation.rpt"
  }
  set unannotated {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line - driver]} continue
    set pin [get_pins -quiet $driver]
    set port [expr {[llength $pin] ? {} : [get_ports -quiet $driver]}]
    if {![llength $pin] && ![llength $port]} { error "unannotated driver $driver not found" }
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
    } else {
      set net [get_nets -quiet $driver]
      if {![llength $net]} { error "no net on port $driver" }
    }
    set loads [expr {[llength [get_pins -of_objects $net]] - [llength $pin]}]
    if {!$loads} {
      set loads [expr {[llength [get_ports -quiet -of_objects $net]] - [llength $port]}]
    }
    if {$loads > 0} { lappend unannotated $driver }
  }
  if {[llength $unannotated]} {
    error "[llength $unannotated] loaded drivers without parasitics, such as [lindex $unannotated 0], see $reports/annotation.rpt"
  }

  # Constraints of the mode, with the tree as built
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]

  # Slack
  set setup_wns [reported {report_worst_slack -max -digits 4}]
  set setup_tns [reported {report_tns -max -digits 4}]
  set hold_wns [reported {report_worst_slack -min -digits 4}]
  set hold_tns [reported {report_tns -min -digits 4}]
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance input_pins} -digits 3 > $reports/setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance input_pins} -digits 3 > $reports/hold.rpt
  report_check_types -violators -digits 3 > $reports/violators.rpt

  # Paths across the partition boundary, which neither level's own timing sees whole
  set boundary [get_pins -of_objects $partitions]
  report_checks -path_delay max -through $boundary -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance input_pins} -digits 3 > $reports/boundary_setup.rpt
  report_checks -path_delay min -through $boundary -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance input_pins} -digits 3 > $reports/boundary_hold.rpt
  foreach side {setup hold} {
    set file [open $reports/boundary_$side.rpt]
    set slacks [lmap {- slack} [regexp -all -inline {(-?[0-9.]+)\s+slack \(} [read $file]] { set slack }]
    close $file
    if {![llength $slacks]} { error "no path across the partition boundary in $reports/boundary_$side.rpt" }
    set boundary_$side [tcl::mathfunc::min {*}$slacks]
  }

  # Clock arrival at every flop and memory clock pin
  # Clock gates are level-sensitive and stay out. The arrivals carry the derates of the
  # constraints.
  set sinks [all_registers -edge_triggered -clock_pins]
  foreach memory $memories {
    lappend sinks {*}[get_pins -of_objects $memory -filter "is_register_clock == 1"]
  }
  set file [open $reports/clock_arrivals.tsv w]
  puts $file "pin\tclock\tgroup\tlate\tearly"
  set unclocked 0
  set spares 0
  set written {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $written $name]} continue
    # A spare flop's clock pin is tied low by design (Design plan, "Spare cells"): it is
    # counted, not timed, and only where its net is its cluster's tie net.
    set net [get_nets -quiet -of_objects $pin]
    if {[regexp {(^|/)spare_[0-9]+_flop/CLK$} $name] && $net ne ""
        && [regexp {(^|/)spare_[0-9]+_low$} [get_full_name $net]]} {
      incr spares
      continue
    }
    dict set written $name 1
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1} {
      incr unclocked
      continue
    }
    set group top
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      set group memory
    }
    foreach instance $partitions {
      if {[string first "[get_full_name $instance]/" $name] == 0} { set group [get_full_name $instance] }
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      incr unclocked
      continue
    }
    puts $file "$name\t$clocks\t$group\t$late\t$early"
  }
  close $file
  if {$unclocked} { error "$unclocked register clock pins without exactly one clock arrival" }
  puts "Spare flops with their clock pin tied, not timed: $spares"

  set summary [format "%s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f boundary_setup %.3f boundary_hold %.3f sinks %d" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $boundary_setup $boundary_hold [dict size $written]]
  set file [open $reports/summary.txt w]
  puts $file $summary
  close $file

  # Partition port budgets in the same session, with a verdict of their own
  source scripts/partition_budgets.tcl
} message]} {
  puts "FAIL flat timing $mode $corner: $message"
  exit 1
}

if {$setup_wns < 0 || $hold_wns < 0} {
  puts "FAIL flat timing $summary"
  exit 1
}
puts "PASS flat timing $summary"
exit 0
