# Scan chains stitched by location
# SCAN_CHAINS gives each clock port the chains that its flops fill, such as {core_clk {0 1}}.
# Chain n runs from scan_in[n] through the flops' SCD and Q pins to scan_out[n].

set block [ord::get_db_block]
set core [$block getCoreArea]

# The flow skips its first global placement where every pin is placed already, so the chains
# get one of their own, which also sees the pins.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  global_placement -density [place_density_with_lb_addon]
}

# Clock port above a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next NULL
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      foreach pin {CLK A} {
        set next [[$candidate getInst] findITerm $pin]
        if {$next ne "NULL"} break
      }
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

# A flop whose Q feeds nothing but the D pin of one other flop may be a synchroniser's first
# stage. Such a flop never ends a chain, because its output would then leave the block.
proc first_stage {flop} {
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return 0 }
  set load [lindex $loads 0]
  expr {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"}
}

# Scan flops by clock
array set domain {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $::env(SCAN_CHAINS) $clock]} {
    utl::error FLW 921 "Scan stitch: [$inst getName] is clocked by '$clock', which has no chain"
  }
  lappend domain($clock) $inst
}

set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]

dict for {clock chains} $::env(SCAN_CHAINS) {
  if {![info exists domain($clock)]} { utl::error FLW 923 "Scan stitch: no flop is clocked by $clock" }

  # Strips of equal count from west to east, one for each chain
  set flops {}
  foreach inst $domain($clock) {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $chains]
  set per_chain [expr {([llength $flops] + $count - 1) / $count}]

  # Bands about two flops tall, walked from south to north in alternate directions, so that
  # each chain ends near the north edge where scan_out lies
  set core_area [expr {double([$core getDX]) * [$core getDY]}]
  set band [expr {int(2 * sqrt($core_area / max(1, [llength $flops])))}]

  set first 0
  foreach chain $chains {
    set strip [lrange $flops $first [expr {$first + $per_chain - 1}]]
    incr first $per_chain
    set keyed {}
    foreach flop $strip {
      lassign $flop x y inst
      set row [expr {($y - [$core yMin]) / $band}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order {}
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend order [lindex $flop 2] }

    # Move the nearest other flop to the end if the last one may be a first stage.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0 && [first_stage [lindex $order $index]]} {incr index -1} {}
    if {$index < 0} { utl::error FLW 922 "Scan stitch: chain $chain holds only possible first stages" }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # Wire the chain
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
      [$flop findITerm SCD] connect $previous
      set q [$flop findITerm Q]
      if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block "[$flop getName].scan_q"] }
      set previous [$q getNet]
      puts $listing "$chain [$flop getName]"
    }

    # The RTL ties scan_out low: a buffer from the last flop replaces the tie cell.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $tie }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED

    puts "Scan stitch: chain $chain on $clock, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}
close $listing
