# Power recovery on paths with setup slack to spare
# Logic cells whose worst path keeps at least POWER_RECOVERY_SLACK of setup slack take the next
# smaller drive of their family, one step a round. A round is taken back cell by cell on every
# path that then falls under the caller's ::power_recovery_margin, and where a new output slew
# passes POWER_RECOVERY_SLEW. repair_timing -recover_power resized nothing on the partition and
# took its own pass back, so the cells are swapped here with replace_cell.
set block [ord::get_db_block]
set slack_needed $::env(POWER_RECOVERY_SLACK)
set slew_limit $::env(POWER_RECOVERY_SLEW)

# Cells that stay
# Hold, port and antenna buffers, delay cells (the hold delay on obj_data among them), the clock
# tree with its gates, and registers keep their size. The hold delay sits on the paths with the
# most late slack, so it would be the first to go, and a register's size loads a clock leaf.
set held {}
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$inst isDoNotTouch] || [$master getType] ne "CORE" || [$master isSequential]} continue
  if {[regexp {^(hold|input|output|antbuf|antload|ANTENNA_|clkbuf_|clkload|partition_clock|sram_clock_|spare_)} $name]
      || [regexp {__(dlygate|clkdlybuf|dlymetal|diode|dlclkp|sdlclkp|conb|tapvpwrvgnd|fill|decap)} $cell]} {
    lappend held $inst
    continue
  }
  if {[regexp {^(.+)_([0-9]+)$} $cell -> family drive] && $drive > 1} {
    lappend candidates $inst
  }
}
foreach inst $held { $inst setDoNotTouch 1 }
puts "Power recovery: [llength $held] cells held, [llength $candidates] can be made smaller"

# Next smaller drive of the same family
proc smaller_cell {cell} {
  regexp {^(.+)_([0-9]+)$} $cell -> family drive
  set best ""
  set best_drive 0
  foreach lib_cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $lib_cell]
    if {![regexp "^[string map {+ \\+} $family]_(\[0-9\]+)\$" $name -> other]} continue
    if {$other < $drive && $other > $best_drive && [[ord::get_db] findMaster $name] ne "NULL"} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} { return 1e9 }
  get_property [lindex $paths 0] slack
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

set original [dict create]
foreach inst $candidates { dict set original [$inst getName] [[$inst getMaster] getName] }

for {set step 1} {$step <= $::env(POWER_RECOVERY_ROUNDS)} {incr step} {
  set previous [dict create]
  foreach inst $candidates {
    set pins [output_pins $inst]
    if {![llength $pins]} continue
    set slack 1e9
    foreach pin $pins {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
    }
    if {$slack < $slack_needed} continue
    set cell [[$inst getMaster] getName]
    if {[smaller_cell $cell] eq ""} continue
    dict set previous [$inst getName] $cell
  }
  dict for {name cell} $previous { replace_cell $name [smaller_cell $cell] }

  # Paths under the margin
  set restored 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set back {}
    foreach path [find_timing_paths -path_delay max -slack_max $::power_recovery_margin \
                    -group_path_count 2000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set name [get_name [get_property [get_property $point pin] instance]]
        if {[dict exists $previous $name]} { lappend back $name }
      }
    }
    set back [lsort -unique $back]
    if {![llength $back]} break
    foreach name $back {
      replace_cell $name [dict get $previous $name]
      dict unset previous $name
      incr restored
    }
  }

  # Output slew
  set slow {}
  dict for {name cell} $previous {
    foreach pin [output_pins [$block findInst $name]] {
      if {[get_property $pin slew_max] > $slew_limit} { lappend slow $name }
    }
  }
  foreach name [lsort -unique $slow] {
    replace_cell $name [dict get $previous $name]
    dict unset previous $name
    incr restored
  }
  puts "Power recovery, round $step: [dict size $previous] cells made smaller, $restored taken back,\
    worst setup slack [format %.3f [worst_slack -path_delay max]]"
  if {![dict size $previous]} break
}

set resized 0
dict for {name cell} $original {
  if {[[[$block findInst $name] getMaster] getName] ne $cell} { incr resized }
}
puts "Power recovery: $resized cells made smaller"

# Hold repair
# Only where an end misses the margin: on extracted wires the repair otherwise pads every end
# that meets hold narrowly (216 buffers on the routed partition), which spends the saving.
set hold_slack [worst_slack -path_delay min]
puts "Power recovery: worst hold slack [format %.3f $hold_slack]"
if {$hold_slack < $::power_recovery_hold_margin} {
  repair_timing -hold -hold_margin $::power_recovery_hold_margin -skip_pin_swap
}
foreach inst $held { $inst setDoNotTouch 0 }

# Port budgets
set inputs [all_inputs -no_clocks]
foreach {delay kind} {max setup min hold} {
  set slack [expr {min([worst_slack -path_delay $delay -from $inputs], [worst_slack -path_delay $delay -to [all_outputs]])}]
  puts "Power recovery: worst $kind slack at the ports [format %.3f $slack]"
  if {$slack < 0} {
    utl::error FLW 951 "Power recovery: a port misses its $kind budget by [format %.3f [expr {-$slack}]] ns"
  }
}
