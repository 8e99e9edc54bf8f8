# Constraints, placement and supplies of a placed level in one mode
# A read SDC cannot be dropped again, so each mode gets a session of its own and the placement
# and supply checks simply run again with it.

foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set mode [file rootname [file tail $::env(CHECK_SDC)]]
set failures {}

# One line for each rule, then the first ten of its faults
proc report {rule ok text {faults {}}} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $rule: $text"
  foreach fault [lrange $faults 0 9] {
    puts "  $fault"
  }
  if {!$ok} { lappend ::failures $rule }
}

# Constraints that match nothing
# The messages of the read are kept, and a warning of an object not found or of a command left
# with an empty list fails.
utl::teeStringBegin
set read_failed [catch {read_sdc $::env(CHECK_SDC)} read_error]
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|is empty).*$} $messages]
if {$read_failed} { lappend unmatched $read_error }
report "constraints $mode" [expr {![llength $unmatched]}] \
  "[llength $unmatched] warnings of an object not found or a command left with nothing, in $::env(CHECK_SDC)" \
  $unmatched

# Unconstrained endpoints
# check_setup returns 1 when it finds nothing. It may also warn of other things, which are
# printed only when it finds something.
with_output_to_variable setup_report {
  set setup_clean [check_setup -verbose -unconstrained_endpoints]
}
set count 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_report -> count
report "endpoints $mode" [expr {$setup_clean == 1 && $count == 0}] "$count unconstrained endpoints" \
  [expr {$setup_clean == 1 ? {} : [lmap line [split [string trim $setup_report] "\n"] {string trim $line}]}]

# Legal placement
set placement_failed [catch {check_placement} placement_error]
report "placement" [expr {!$placement_failed}] \
  [expr {$placement_failed ? "check_placement ends in $placement_error" : "every instance legal, without overlap"}]

# Macros
# check_placement takes fixed macros as given, so each one is also held inside the core, in an
# orientation that keeps the layers' directions, and clear of every other macro.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro_faults {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    lappend macro_faults "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name reaches outside the core"
  }
  if {[$macro getOrient] ni {R0 R180 MX MY}} {
    lappend macro_faults "$name is turned to [$macro getOrient]"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  foreach other [lrange $macros $first+1 end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "[[lindex $macros $first] getName] overlaps [$other getName]"
    }
  }
}
report "macros" [expr {![llength $macro_faults]}] \
  "[llength $macros] macros, [llength $macro_faults] faults" $macro_faults

# Supply pins
# Every power and ground pin of every instance must sit on a supply net of its own kind.
set pins 0
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report "supplies" [expr {![llength $open_pins]}] \
  "[llength $open_pins] of $pins supply pins not on a supply net" $open_pins

puts "[$block getName] $mode: [llength $failures] failed"
exit [expr {[llength $failures] ? 1 : 0}]
