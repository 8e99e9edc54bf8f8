# Partition clock pins balanced against the top's registers
# The tree builder balances each partition's clock pin like a register's, but the partition's
# own tree adds its insertion behind the pin, which the builder does not see. Buffers of drive
# 1 go ahead of each pin, one at a time and at most two, as long as each brings the
# partition's registers (the pin's arrival and the insertion of its timing view) closer to the
# mean arrival at the top's core_clk registers at ss. The hold repair that follows sees the
# partition clock through the timing views.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *stc_part_ss_*]
set file [open $view]
set text [read $file]
close $file
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([^"]+)"\)} $text -> values]} {
  utl::error FLW 913 "no clock insertion in $view"
}
set values [split $values ,]
set partition_insertion [lindex $values [expr {[llength $values] / 2}]]

set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set name [get_full_name $pin]
  if {[string match {u_ahb_slave.*} $name]} continue
  if {[string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {[string match -nocase *inf* $arrival]} continue
  set sum [expr {$sum + $arrival}]
  incr count
}
if {!$count} {
  utl::error FLW 914 "no core_clk register arrivals to balance the partitions against"
}
set top_mean [expr {$sum / $count}]
puts [format "Partition clock pins: mean arrival at %d top registers %.3f ns, partition insertion %.3f ns" \
  $count $top_mean $partition_insertion]

# A buffer that brings the registers no closer to the mean is taken out again
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "stc_part"} continue
  set clock_pin [$inst findITerm core_clk]
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == core_clk"]
  set arrival [get_property $pin arrival_max_rise]
  set stages 0
  while {$stages < 2} {
    set old_net [$clock_pin getNet]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_1 -load_pins $pin \
      -buffer_name partition_clock -net_name partition_clock
    estimate_parasitics -placement
    set later [get_property $pin arrival_max_rise]
    if {abs($later + $partition_insertion - $top_mean) < abs($arrival + $partition_insertion - $top_mean)} {
      set arrival $later
      incr stages
      continue
    }
    set new_net [$clock_pin getNet]
    set buffer [[$new_net getFirstOutput] getInst]
    $clock_pin disconnect
    foreach iterm [$buffer getITerms] { $iterm disconnect }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new_net
    $clock_pin connect $old_net
    estimate_parasitics -placement
    break
  }
  puts [format "Partition clock pins: %s behind %d buffers, its registers at %.3f ns" [$inst getName] $stages \
    [expr {[get_property $pin arrival_max_rise] + $partition_insertion}]]
}

# SRAM clock pins behind drivers of their own
# Each pin gets a buffer of the leaf level, placed at the pin and fed from the parent of the
# nearest register leaf of the ungated core_clk tree, a different leaf for each pin. The pin
# then arrives with the registers around it. Hung on the leaf itself, the pin's wire of up to
# 194 um slowed that leaf's edges to 231 ps at tt.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_[0-9]+_core_clk$} [$inst getName]]} continue
  set registers 0
  set others 0
  foreach leaf_pin [$inst getITerms] {
    if {![$leaf_pin isOutputSignal]} continue
    foreach load [[$leaf_pin getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match *dlclkp* [$master getName]]} {
        incr registers
      } else {
        incr others
      }
    }
  }
  if {$registers > 0 && $others == 0} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  utl::error FLW 912 "no register leaves of core_clk"
}

# Inside the core, just off the macro's edge nearest the pin
proc beside_macro {iterm} {
  set pin [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set x [$pin xCenter]
  set y [$pin yCenter]
  set gap [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set sides [list \
    [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $gap}] $y] \
    [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $gap}] $y] \
    [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $gap}]] \
    [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $gap}]]]
  lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2
}

set used {}
set count 0
foreach iterm $::sram_clock_pins {
  set x [[$iterm getBBox] xCenter]
  set y [[$iterm getBBox] yCenter]
  set best ""
  foreach leaf $leaves {
    if {[lsearch -exact $used $leaf] >= 0} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lappend used $best
  set parent [[$best findITerm A] getNet]
  set name "sram_clock_$count"
  incr count
  set driver [odb::dbInst_create $block [$best getMaster] "${name}_driver"]
  $driver setLocation {*}[beside_macro $iterm]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $parent
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  $iterm connect $net
  puts [format "SRAM clock pins: %s/%s driven by %s from %s, beside %s %.0f um away" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$driver getName] [$parent getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]

  # The tree builder sized the parent for its own leaves. Where it left a delay buffer of
  # drive 1 or 2, the driver's wire of up to 150 um slowed the parent's edges to 1.0 ns at
  # ss and made the pin and its leaf 0.9 ns later than the earliest registers, so such a
  # parent gets drive 8 of its own family.
  set source [[$parent getFirstOutput] getInst]
  if {[regexp {^(sky130_fd_sc_hd__(?:clk)?(?:buf|inv))_([0-9]+)$} [[$source getMaster] getName] -> family drive]
      && $drive < 4} {
    $source swapMaster [[ord::get_db] findMaster ${family}_8]
    puts "SRAM clock pins: [$source getName] made ${family}_8 for the driver's wire"
  }
}
global_connect
estimate_parasitics -placement

source $::env(PROJECT_DIR)/flow/common/post_cts.tcl
