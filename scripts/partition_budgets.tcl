# Partition port budgets against every placed instance, in a flat timing session
# Sourced by flat_timing.tcl once the session is timed. It uses mode, corner, reports and partitions.

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc pick {function values} {
  if {![llength $values]} { return {} }
  tcl::mathfunc::$function {*}$values
}

# Largest of a pin property over both edges of the pins, empty if none is finite
proc largest {property pins} {
  set values {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin ${property}_$edge]
      if {[finite $value]} { lappend values $value }
    }
  }
  pick max $values
}

# Times of the clock's rising-edge data at the pins, from report_arrival or report_required
# The result holds the early (min) and late (max) times of both data edges. Data of other clocks,
# and unclocked data such as a reset that test mode takes from the top's pin, is left out.
proc clock_times {report clock pins} {
  set times {min {} max {}}
  foreach pin $pins {
    with_output_to_variable text [list $report -digits 6 $pin]
    foreach line [split [string trim $text] \n] {
      if {![regexp {^(?:\((\S+) ([v^])\)\s+)?r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)$} [string trim $line] - \
          name edge rise_min rise_max fall_min fall_max]} {
        error "unreadable $report at [get_full_name $pin]: $line"
      }
      if {$name ne $clock || $edge ne "^"} continue
      foreach value [list $rise_min $rise_max $fall_min $fall_max] side {min max min max} {
        if {[finite $value]} { dict lappend times $side $value }
      }
    }
  }
  return $times
}

# Leaf pins of the flat net through a hierarchical pin, on both sides of every boundary it crosses
proc flat_pins {hierarchical_pin} {
  set queue [list $hierarchical_pin]
  set seen {}
  set leaves {}
  while {[llength $queue]} {
    set queue [lassign $queue boundary]
    foreach net [concat [get_nets -quiet -of_objects $boundary] [get_nets -quiet [get_full_name $boundary]]] {
      set name [get_full_name $net]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[llength [get_ports -quiet -of_objects $net]]} { error "$name reaches a port of the top" }
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin is_hierarchical]} {
          lappend queue $pin
        } else {
          dict set leaves [get_full_name $pin] $pin
        }
      }
    }
  }
  dict values $leaves
}

proc pin_capacitance {pin} {
  set cell [get_property [get_cells -of_objects $pin] liberty_cell]
  foreach port [get_lib_pins -of_objects $cell] {
    if {[get_name $port] eq [get_name $pin]} { return [get_property $port capacitance] }
  }
  error "no capacitance for [get_full_name $pin]"
}

# Value of report_constant for a pin: 0, 1 or X
proc logic_value {pin} {
  with_output_to_variable text [list report_constant $pin]
  if {![regexp {^\s*\S+\s+([01X])\M} [string trim $text] - value]} {
    error "unreadable report_constant for [get_full_name $pin]: [string trim $text]"
  }
  return $value
}

# Partition SDC in a child interpreter
# The partition's mode SDC runs with stand-ins for the commands it uses, which only record the
# budgets. Any other command is an error, so a constraint this check does not understand fails it.
proc sdc_objects {kind args} {
  switch -- $kind {
    ports {
      set patterns {}
      foreach word $args {
        if {$word ne "-quiet"} { lappend patterns {*}$word }
      }
      return [list ports $patterns]
    }
    clocks { return [list clocks [concat {*}$args]] }
    inputs { return [list direction input] }
    outputs { return [list direction output] }
    design { return [list design] }
  }
}

proc sdc_ports {objects} {
  upvar #0 partition_ports ports
  lassign $objects kind value
  switch -- $kind {
    direction { return [dict keys [dict filter $ports value $value]] }
    design { return {} }
    ports {}
    default { error "not a port list: $objects" }
  }
  set names {}
  foreach pattern $value {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set found [lsearch -all -inline -glob [dict keys $ports] $glob]
    if {![llength $found]} { error "get_ports $pattern matches no port of the partition" }
    lappend names {*}$found
  }
  return $names
}

proc sdc_options {arguments flags valued} {
  set options {}
  set words {}
  while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    if {$word in $flags} {
      dict set options $word 1
    } elseif {$word in $valued} {
      set arguments [lassign $arguments value]
      dict set options $word $value
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      error "option $word is not understood here"
    } else {
      lappend words $word
    }
  }
  list $options $words
}

proc sdc_record {command args} {
  upvar #0 partition_sdc sdc
  switch -- $command {
    create_clock {
      lassign [sdc_options $args {} {-name -period}] options words
      dict set sdc period [dict get $options -name] [dict get $options -period]
      foreach port [sdc_ports [lindex $words 0]] { dict set sdc clock_port $port 1 }
    }
    set_clock_uncertainty {
      lassign [sdc_options $args {-setup -hold} {}] options words
      lassign $words value clocks
      foreach clock [lindex $clocks 1] {
        foreach side {-setup -hold} {
          if {[dict exists $options $side] || ![dict size $options]} {
            dict set sdc uncertainty $clock [string range $side 1 end] $value
          }
        }
      }
    }
    set_case_analysis {
      lassign $args value objects
      foreach port [sdc_ports $objects] { dict set sdc case $port $value }
    }
    set_load {
      lassign $args value objects
      foreach port [sdc_ports $objects] { dict set sdc load $port $value }
    }
    set_max_transition {
      lassign $args value objects
      if {[lindex $objects 0] ne "design"} { error "set_max_transition on ports is not understood here" }
      dict set sdc max_transition $value
    }
    set_input_delay - set_output_delay {
      lassign [sdc_options $args {-max -min -mean} {-clock}] options words
      lassign $words value objects
      if {![dict exists $options -mean]} {
        error "$command $args does not count from the mean clock arrival"
      }
      set sides {}
      foreach side {max min} {
        if {[dict exists $options -$side]} { lappend sides $side }
      }
      if {![llength $sides]} { set sides {max min} }
      set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
      foreach port [sdc_ports $objects] {
        foreach side $sides { dict set sdc delay $port $direction $side $value }
        dict set sdc clock $port [dict get $options -clock]
      }
    }
  }
  return
}

proc sdc_source {interpreter file} {
  # The sign-off's SDC procedures measure the partition on its own. Here the flat session gives
  # the mean, so they are left out and at_mean_arrival only marks the delays.
  if {[file normalize $file] eq [file normalize /opt/signoff/sdc.tcl]} return
  set handle [open $file]
  set text [read $handle]
  close $handle
  $interpreter eval $text
}

if {[catch {
  set part_sdc constraints/stc_part/$mode.sdc

  # Partition ports, from the first instance
  set partition_ports {}
  foreach pin [get_pins -of_objects [lindex $partitions 0]] {
    dict set partition_ports [get_name $pin] [get_property $pin direction]
  }

  # Budgets of the mode
  set partition_sdc {}
  set child [interp create]
  foreach command {create_clock set_clock_uncertainty set_case_analysis set_load set_max_transition
                   set_input_delay set_output_delay} {
    $child alias $command sdc_record $command
  }
  foreach command {set_timing_derate unset_timing_derate set_driving_cell} {
    $child alias $command list
  }
  $child alias get_ports sdc_objects ports
  $child alias get_clocks sdc_objects clocks
  $child alias all_inputs sdc_objects inputs
  $child alias all_outputs sdc_objects outputs
  $child alias current_design sdc_objects design
  $child alias at_mean_arrival apply {{clock} { list -clock $clock -mean }}
  $child alias source sdc_source $child
  sdc_source $child $part_sdc
  interp delete $child

  set clock [lsort -unique [dict values [dict get $partition_sdc clock]]]
  if {[llength $clock] != 1} { error "$part_sdc counts budgets from more than one clock: $clock" }
  set period [dict get $partition_sdc period $clock]
  set flat_period [get_property [get_clocks $clock] period]
  if {abs($period - $flat_period) > 1e-6} {
    error "$part_sdc gives $clock a period of $period ns and the flat session $flat_period ns"
  }
  set setup_uncertainty [dict get $partition_sdc uncertainty $clock setup]
  set hold_uncertainty [dict get $partition_sdc uncertainty $clock hold]
  set max_transition [dict get $partition_sdc max_transition]
  set unbudgeted {}
  dict for {port direction} $partition_ports {
    if {[dict exists $partition_sdc clock_port $port]} continue
    foreach side {max min} {
      if {![dict exists $partition_sdc delay $port $direction $side]} { lappend unbudgeted $port }
    }
    if {$direction eq "output" && ![dict exists $partition_sdc load $port]} { lappend unbudgeted $port }
  }
  if {[llength $unbudgeted]} { error "$part_sdc leaves [lsort -unique $unbudgeted] without a budget or load" }

  # Units of the session, as the numbers below are read
  with_output_to_variable units { report_units }
  if {![regexp {time 1ns} $units] || ![regexp {capacitance 1pF} $units]} {
    error "the session's units are not ns and pF: $units"
  }

  # Wire capacitance of each output inside the partition
  # The flat net carries the partition's parasitics and the top's together, so the load seen
  # outside is the flat wire less the partition's own share, plus the pins on the top's side.
  set outputs [dict keys [dict filter $partition_ports value output]]
  set inner_wire {}
  set handle [open $::env(FLAT_PART_SPEF)]
  set names {}
  set name_map 0
  set unit ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.]+)\s+(PF|FF)} $line - scale prefix]} {
      set unit [expr {$prefix eq "PF" ? $scale : $scale * 1e-3}]
    } elseif {[string match {\*NAME_MAP*} $line]} {
      set name_map 1
    } elseif {[regexp {^\*(PORTS|POWER_NETS|GROUND_NETS)} $line]} {
      set name_map 0
    } elseif {$name_map && [regexp {^(\*[0-9]+)\s+(\S+)$} $line - index name]} {
      dict set names $index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line - net cap]} {
      set name_map 0
      if {[dict exists $names $net]} { set net [dict get $names $net] }
      set net [string map {\\ {}} $net]
      if {[dict exists $partition_ports $net] && [dict get $partition_ports $net] eq "output"} {
        dict set inner_wire $net [expr {$cap * $unit}]
      }
    }
  }
  close $handle
  if {[dict size $inner_wire] != [llength $outputs]} {
    error "$::env(FLAT_PART_SPEF) lacks the nets of [llength $outputs] - [dict size $inner_wire] outputs"
  }

  # Mean clock arrival at each instance's own registers
  # Every rising-edge register counts, and macros and clock gates are left out, as in the
  # sign-off's at_mean_arrival. Its reference register's late arrival counts for late data and
  # its early arrival for early data, so each side here has a mean of its own.
  set registers {}
  set mean {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} { set gate 1 }
    }
    if {$gate} continue
    set name [get_full_name $pin]
    foreach instance $partitions {
      set iname [get_full_name $instance]
      if {[string first "$iname/" $name] != 0} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![finite $early] || ![finite $late]} { error "no clock arrival at $name" }
      dict incr registers $iname
      foreach side {early late} {
        set sum [expr {[dict exists $mean $iname $side] ? [dict get $mean $iname $side] : 0}]
        dict set mean $iname $side [expr {$sum + [set $side]}]
      }
    }
  }
  foreach instance $partitions {
    set iname [get_full_name $instance]
    if {![dict exists $registers $iname]} { error "no register of $clock in $iname" }
    foreach side {early late} {
      dict set mean $iname $side [expr {[dict get $mean $iname $side] / [dict get $registers $iname]}]
    }
  }

  # Every port of every instance
  # Inputs are read late at the partition's loads and early at the top's driver, and outputs
  # at the partition's driver for setup and at the top's loads for hold. Each end is the
  # pessimistic one, since the timer gives no time at the boundary itself.
  set rows {}
  set counts {timed 0 constant 0 untimed 0 open 0}
  foreach instance $partitions {
    set iname [get_full_name $instance]
    set early_clock [dict get $mean $iname early]
    set late_clock [dict get $mean $iname late]
    foreach pin [get_pins -of_objects $instance] {
      set port [get_name $pin]
      if {[dict exists $partition_sdc clock_port $port]} continue
      set direction [dict get $partition_ports $port]
      set group [regsub {\[[0-9]+\]$} $port {}]
      set budget [dict create max [dict get $partition_sdc delay $port $direction max] \
        min [dict get $partition_sdc delay $port $direction min] \
        assumed [expr {$direction eq "output" ? [dict get $partition_sdc load $port] : ""}]]
      if {![dict exists $rows $iname $group]} {
        dict set rows $iname $group [dict merge $budget [dict create direction $direction pins 0 \
          constant 0 untimed 0 open 0 late {} late_pin {} early {} early_pin {} slew {} slew_pin {} \
          load {} load_pin {}]]
      }
      set row [dict get $rows $iname $group]
      dict for {key value} $budget {
        if {[dict get $row $key] ne $value} { error "the ports of $group have different budgets or loads" }
      }
      dict incr row pins
      set budget_max [dict get $budget max]
      set budget_min [dict get $budget min]

      set inside {}
      set outside {}
      foreach leaf [flat_pins $pin] {
        set side [expr {[string first "$iname/" [get_full_name $leaf]] == 0 ? "inside" : "outside"}]
        lappend $side $leaf
      }
      set drivers {}
      set loads {}
      if {$direction eq "input"} {
        set driver_side $outside
        set load_side $inside
      } else {
        set driver_side $inside
        set load_side $outside
      }
      foreach leaf $driver_side {
        if {[get_property $leaf direction] eq "output"} { lappend drivers $leaf }
      }
      foreach leaf $load_side {
        if {[get_property $leaf direction] eq "input"} { lappend loads $leaf }
      }
      if {![llength $drivers]} { error "no driver of $iname/$port" }
      set value [lsort -unique [lmap driver $drivers { logic_value $driver }]]
      if {[dict exists $partition_sdc case $port] && $value ne [dict get $partition_sdc case $port]} {
        error "$part_sdc holds $port at [dict get $partition_sdc case $port], and $iname/$port is at $value"
      }

      set state ""
      set late {}
      set early {}
      if {![llength $loads]} {
        set state open
      } elseif {$value in {0 1}} {
        set state constant
      } elseif {$direction eq "input"} {
        set required [clock_times report_required $clock $loads]
        if {[llength [dict get $required max]]} {
          set arrival [pick max [dict get [clock_times report_arrival $clock $loads] max]]
          if {$arrival eq ""} { error "no late arrival at the loads of $iname/$port" }
          set late [expr {$budget_max - ($arrival - $late_clock)}]
        }
        if {[llength [dict get $required min]]} {
          set arrival [pick min [dict get [clock_times report_arrival $clock $drivers] min]]
          if {$arrival eq ""} { error "no early arrival at the driver of $iname/$port" }
          set early [expr {$arrival - $early_clock - $budget_min}]
        }
      } else {
        set top_required [pick min [dict get [clock_times report_required $clock $drivers] max]]
        if {$top_required ne ""} {
          set late [expr {$top_required - ($period + $early_clock - $setup_uncertainty - $budget_max)}]
        }
        set top_required [pick max [dict get [clock_times report_required $clock $loads] min]]
        if {$top_required ne ""} {
          set early [expr {$late_clock + $hold_uncertainty - $budget_min - $top_required}]
        }
      }
      if {$state eq ""} {
        set state [expr {$late eq "" && $early eq "" ? "untimed" : "timed"}]
      }
      dict incr counts $state
      if {$state ne "timed"} { dict incr row $state }
      if {$state in {open constant}} {
        dict set rows $iname $group $row
        continue
      }

      set slew [largest slew_max [concat $drivers $loads]]
      if {$slew eq ""} { error "no slew at $iname/$port" }
      set load {}
      if {$direction eq "output"} {
        with_output_to_variable text [list report_net -digits 6 [get_full_name [get_nets -of_objects $pin]]]
        if {![regexp -line {^\s*Wire capacitance:\s*(\S+)\s*$} $text - wire] ||
            ![regexp {^([0-9.]+)(?:-([0-9.]+))?$} $wire - low high]} {
          error "unreadable report_net for $iname/$port"
        }
        set load [expr {($high eq "" ? $low : $high) - [dict get $inner_wire $port]}]
        foreach leaf $loads {
          set load [expr {$load + [pin_capacitance $leaf]}]
        }
      }

      foreach measure {late early slew load} {
        set value [set $measure]
        set current [dict get $row $measure]
        if {$value eq ""} continue
        if {$current eq "" || ($measure in {late early} ? $value < $current : $value > $current)} {
          dict set row $measure $value
          dict set row ${measure}_pin $port
        }
      }
      dict set rows $iname $group $row
    }
  }

  # Table and verdict
  # A top that moves a buffer or a register must not break a budget, so each pin keeps at
  # least these margins.
  set floor {late 0.50 early 0.10}
  set lines [list "Partition port budgets, $mode at $corner" ""]
  foreach instance $partitions {
    set iname [get_full_name $instance]
    lappend lines [format "%s: mean clock arrival %.3f ns early, %.3f ns late, over %d registers" \
      $iname [dict get $mean $iname early] [dict get $mean $iname late] [dict get $registers $iname]]
  }
  set layout "%-17s %-10s %-3s %4s %5s %5s %7s %7s %6s %5s  %-4s %s"
  lappend lines "" [format $layout instance group dir pins max min late early slew load status notes]
  set tsv [list [join {mode corner instance group direction pins max_ns min_ns late_ns late_pin early_ns
    early_pin slew_ns slew_pin load_ff load_pin constant untimed open status} \t]]
  set failures {}
  set worst {late {} early {}}
  dict for {iname groups} $rows {
    set order [lsort -index 1 [lsort -index 0 [lmap {group row} $groups { list $group [dict get $row direction] }]]]
    foreach entry $order {
      set group [lindex $entry 0]
      set row [dict get $groups $group]
      set faults {}
      foreach measure {late early} {
        set value [dict get $row $measure]
        if {$value eq ""} continue
        if {$value < [dict get $floor $measure]} { lappend faults "$measure at [dict get $row ${measure}_pin]" }
        if {[dict get $worst $measure] eq "" || $value < [dict get $worst $measure]} { dict set worst $measure $value }
      }
      if {[dict get $row slew] ne "" && [dict get $row slew] > $max_transition} {
        lappend faults "slew at [dict get $row slew_pin]"
      }
      if {[dict get $row load] ne ""} {
        set assumed [dict get $row assumed]
        if {[dict get $row load] > $assumed} {
          lappend faults [format "load at %s over %.0f fF" [dict get $row load_pin] [expr {$assumed * 1000}]]
        }
      }
      set notes $faults
      foreach state {constant untimed open} {
        if {[dict get $row $state]} { lappend notes "[dict get $row $state] $state" }
      }
      set status [expr {[llength $faults] ? "FAIL" : "ok"}]
      if {[llength $faults]} { lappend failures "$iname $group: [join $faults {, }]" }

      set shown {}
      set fields [list $mode $corner $iname $group [dict get $row direction] [dict get $row pins] \
        [dict get $row max] [dict get $row min]]
      foreach measure {late early slew load} {
        set value [dict get $row $measure]
        if {$measure eq "load" && $value ne ""} { set value [expr {$value * 1000}] }
        set digits [expr {$measure eq "load" ? 1 : 3}]
        lappend shown [expr {$value eq "" ? "-" : [format %.${digits}f $value]}]
        lappend fields [expr {$value eq "" ? "" : [format %.4f $value]}] [dict get $row ${measure}_pin]
      }
      lappend fields [dict get $row constant] [dict get $row untimed] [dict get $row open] $status
      lappend lines [format $layout $iname $group [string range [dict get $row direction] 0 2] \
        [dict get $row pins] [dict get $row max] [dict get $row min] {*}$shown $status [join $notes {, }]]
      lappend tsv [join $fields \t]
    }
  }
  set assumed [lsort -unique -real [lmap port $outputs { expr {[dict get $partition_sdc load $port] * 1000} }]]
  lappend lines "" \
    "Margins in ns: late against the max budgets (setup), early against the min budgets (hold), both" \
    "from the mean clock arrival at the instance's own registers, and each at least [dict get $floor late] late" \
    "and [dict get $floor early] early. Slew in ns against [format %.2f $max_transition]," \
    "load in fF outside the partition against [join $assumed /] fF."
  set handle [open $reports/partition_budgets.rpt w]
  puts $handle [join $lines \n]
  close $handle
  set handle [open $reports/partition_budgets.tsv w]
  puts $handle [join $tsv \n]
  close $handle
  puts [join $lines \n]

  set budget_summary "$mode $corner"
  foreach measure {late early} {
    set value [dict get $worst $measure]
    append budget_summary " ${measure}_margin " [expr {$value eq "" ? "none" : [format %.3f $value]}]
  }
  dict for {state count} $counts { append budget_summary " $state $count" }
} budget_error]} {
  file delete $reports/partition_budgets.tsv
  puts "FAIL partition budgets $mode $corner: $budget_error"
} elseif {[llength $failures]} {
  foreach failure $failures { puts "  $failure" }
  puts "FAIL partition budgets $budget_summary"
} else {
  puts "PASS partition budgets $budget_summary"
}
