# Slack and slew of the fix's new paths in functional mode at one corner, from the fixed top's
# own extracted parasitics: every used spare's output, and every new pin on a tapped net
foreach lib $::env(PATHS_LIBERTY) { read_liberty $lib }
read_db $::env(PATHS_DB)
read_sdc constraints/stc_top/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set block [ord::get_db_block]
set report [open $::env(PATHS_REPORT) w]
puts $report [format "%-16s %-20s %-26s %9s %9s %8s %8s" gate spare net setup_ns hold_ns slew_ns load_ns]

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

set gates [open $::env(PATHS_GATES)]
while {[gets $gates line] >= 0} {
  lassign $line gate name
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$iterm getName]]
    puts $report [format "%-16s %-20s %-26s %9.3f %9.3f %8.3f %8.3f" $gate $name [[$iterm getNet] getName] \
      [get_property $pin slack_max] [get_property $pin slack_min] [get_property $pin slew_max] \
      [worst_load_slew [$iterm getNet]]]
  }
}
close $gates

# The tapped nets at their new pins
puts $report ""
puts $report [format "%-30s %-26s %8s" tapped_net new_pin slew_ns]
set nets [open $::env(PATHS_NETS)]
while {[gets $nets line] >= 0} {
  lassign $line kind name
  if {$kind ne "tap"} continue
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {![string match spare_* [[$iterm getInst] getName]]} continue
    puts $report [format "%-30s %-26s %8.3f" $name [$iterm getName] [get_property [get_pins [$iterm getName]] slew_max]]
  }
}
close $nets
close $report
