# Netlist edits of a functional ECO on the routed top: named nets, new cells and rewired pins
# Release 1.2's ECO used them with its own patch script (see the plan, "Functional ECO").
# ALIAS names a net within the patch. A new net takes the alias as its name.

set ::eco_block [ord::get_db_block]
set ::eco_cells {}
array set ::eco_nets {}
array set ::eco_anchor {}

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 951 "ECO: no instance $name in the routed design" }
  return $inst
}

proc eco_pin {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 952 "ECO: $name has no pin $pin" }
  return $iterm
}

proc eco_net {alias} {
  if {![info exists ::eco_nets($alias)]} {
    set ::eco_nets($alias) [odb::dbNet_create $::eco_block $alias]
  }
  return $::eco_nets($alias)
}

# A net of the routed design: a port's, or the one on a pin (sink names a register whose clock
# or reset the new registers share). data takes the net off a register's D pin, which the
# patch then drives anew with eco_sink.
proc eco_source {alias kind name {pin ""}} {
  switch $kind {
    port {
      set bterm [$::eco_block findBTerm $name]
      if {$bterm eq "NULL"} { utl::error FLW 953 "ECO: no port $name" }
      set net [$bterm getNet]
    }
    pin {
      set net [eco_tap [eco_pin $name $pin]]
    }
    sink {
      set net [[eco_pin $name $pin] getNet]
    }
    data {
      set iterm [eco_pin $name D]
      set net [$iterm getNet]
      $iterm disconnect
    }
    default { utl::error FLW 954 "ECO: unknown source kind $kind" }
  }
  if {$net eq "NULL"} { utl::error FLW 955 "ECO: $name $pin has no net" }
  set ::eco_nets($alias) $net
}

# The patch reads a start cell's output through a buffer of its own beside that cell, so that
# the start cell's other loads see one small pin more and the patch's long wires get a strong
# driver. A new cell's output is read directly.
array set ::eco_taps {}
proc eco_tap {iterm} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {$net eq "NULL"} { utl::error FLW 955 "ECO: [$inst getName] has no net on its output" }
  set ::eco_nets([$net getName]) $net
  if {[lsearch -exact $::eco_cells $inst] >= 0} { return $net }
  set key "[$inst getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::eco_taps($key)]} {
    set number [array size ::eco_taps]
    set tap [eco_cell sky130_fd_sc_hd__buf_4 eco_tap$number [list A [$net getName] X eco_tap${number}_out]]
    set ::eco_anchor($tap) $inst
    set ::eco_taps($key) [eco_net eco_tap${number}_out]
  }
  return $::eco_taps($key)
}

# A new cell. Flops become their scan twins, as the flow swaps them, with SCE on scan_en
# until the chain is stitched.
proc eco_cell {master name connections} {
  if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master -> prefix flop]} {
    set master ${prefix}s$flop
  }
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} { utl::error FLW 956 "ECO: no cell $master" }
  # Flattened names keep their brackets escaped, as the routed design's own registers do, or
  # the written netlist and parasitics read them as bus bits.
  if {![string match {*\\\[*} $name]} { set name [string map {[ \\[ ] \\]} $name] }
  set inst [odb::dbInst_create $::eco_block $lib_master $name]
  foreach {pin alias} $connections {
    [$inst findITerm $pin] connect [eco_net $alias]
  }
  if {[$inst findITerm SCE] ne "NULL"} {
    [$inst findITerm SCE] connect [[$::eco_block findBTerm scan_en] getNet]
  }
  lappend ::eco_cells $inst
  return $inst
}

# A start cell's pin driven by the patch. The new cell that drives it is placed at that cell.
proc eco_sink {name pin alias} {
  set iterm [eco_pin $name $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect [eco_net $alias]
  foreach other [[eco_net $alias] getITerms] {
    if {[$other isOutputSignal] && [lsearch -exact $::eco_cells [$other getInst]] >= 0} {
      set ::eco_anchor([$other getInst]) [$iterm getInst]
    }
  }
}

# Fill out of the way of a new cell: filler cells within 20 sites and two rows of its target.
# Targets crowd at the registers that the patch reads, so a smaller window left flops without
# a site.
proc eco_clear_fill {inst x y} {
  set site [[lindex [$::eco_block getRows] 0] getSite]
  set width [[$inst getMaster] getWidth]
  set x_low [expr {$x - $width - 20 * [$site getWidth]}]
  set x_high [expr {$x + $width + 20 * [$site getWidth]}]
  set y_low [expr {$y - 2 * [$site getHeight]}]
  set y_high [expr {$y + 2 * [$site getHeight]}]
  set removed 0
  foreach filler [$::eco_block getInsts] {
    if {![string match sky130_fd_sc_hd__fill_* [[$filler getMaster] getName]]} continue
    set box [$filler getBBox]
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
    odb::dbInst_destroy $filler
    incr removed
  }
  return $removed
}

# Start cells locked, so that legalisation and repair move only the patch. Fill that the
# patch takes out meanwhile is skipped when they are released.
proc eco_lock_start {cells} {
  set locked {}
  foreach inst [$::eco_block getInsts] {
    if {[lsearch -exact $cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  return $locked
}

proc eco_release_start {locked} {
  foreach name $locked {
    set inst [$::eco_block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
  }
}
