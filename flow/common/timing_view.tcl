# Timing model of a block at one corner
# A placed block is timed on estimated wires with ideal clocks. A routed one is timed through
# its tree, on the hand-off parasitics (VIEW_SPEF) or on the flow's own extraction with the
# corner's rules (VIEW_RULES), so that the reference pins of the port budgets are chosen on
# the real clock arrivals.
foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEW_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

if {[info exists ::env(VIEW_SPEF)] || [info exists ::env(VIEW_RULES)]} {
  if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
  } else {
    extract_parasitics -ext_model_file $::env(VIEW_RULES)
    write_spef [file rootname $::env(VIEW_FILE)].spef
    read_spef [file rootname $::env(VIEW_FILE)].spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(VIEW_SDC)
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_FILE)

# Output loads as the view's limit
# The block was closed with the SDC's load on each output, so the view offers that load as
# max_capacitance in place of the output driver's own limit. The top's repair then buffers
# any net that would load an output beyond it. The model gives an output pin the capacitance
# of its net inside the block, and the timer counts that capacitance into the pin's load, so
# the limit is the two together. A scan_out net that crosses the block carries 76 fF inside,
# which alone broke a limit of the SDC's 65 fF.
set output_loads [dict create]
foreach port [all_outputs] {
  set load [sta::port_ext_pin_cap $port max]
  if {$load > 0.0} {
    dict set output_loads [get_full_name $port] [expr {$load * 1e12}]
  }
}

set view [open $::env(VIEW_FILE)]
set lines [split [read $view] "\n"]
close $view

set pin ""
set limited 0
set edited {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set inside ""
  }
  regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> inside
  if {[dict exists $output_loads $pin] && [regexp {^(\s*)max_capacitance : } $line -> indent]} {
    if {$inside eq ""} {
      error "view gives output $pin no capacitance ahead of its limit"
    }
    set line [format "%smax_capacitance : %.5f;" $indent [expr {$inside + [dict get $output_loads $pin]}]]
    incr limited
  }
  lappend edited $line
}
if {$limited != [dict size $output_loads]} {
  error "view limits $limited of [dict size $output_loads] loaded outputs"
}

set view [open $::env(VIEW_FILE) w]
puts -nonewline $view [join $edited "\n"]
close $view
puts "View: max_capacitance of $limited outputs set to their SDC loads and their own capacitance"
