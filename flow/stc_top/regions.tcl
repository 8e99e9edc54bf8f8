# Placement regions of the top units
# Each large unit is fenced into the part of the floorplan where its data are, for global
# placement only: post_global_place.tcl removes the fences before repair and legalisation.
# The netlist is flat, so only registers and clock gates carry their unit's name. A gate
# joins a unit when the registers that it feeds, through logic alone, all belong to that
# unit. Shared gates and those that feed no register stay free, and free cells may not enter
# a fence, so the fences leave room between them. Sourced by floorplan.tcl, whose macro and
# band positions it reads.

# Units by register name, and the unit of every register and clock gate
set unit_prefixes {
  south {u_sums. u_density. u_class_map. u_bunch_counter. u_update.taps}
  registers {u_regs. u_ahb_core. u_ahb_slave.}
  slice_0 {u_update.g_slice[0].}
  slice_1 {u_update.g_slice[1].}
  slice_2 {u_update.g_slice[2].}
  slice_3 {u_update.g_slice[3].}
  outputs {u_output_regs. u_fast_cmd.}
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [string match *dlclkp* [$master getName]]}
}

set unit_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![is_register $inst]} continue
  set plain [string map {\\ {}} [$inst getName]]
  dict for {unit prefixes} $unit_prefixes {
    foreach prefix $prefixes {
      if {[string first $prefix $plain] == 0} {
        dict set unit_of $inst $unit
        break
      }
    }
    if {[dict exists $unit_of $inst]} break
  }
}

# Gates in the fan-in of each unit's registers, back to the next register, port or macro
set reached [dict create]
dict for {register unit} $unit_of {
  set queue [list $register]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set gate [$driver getInst]
        if {[[$gate getMaster] isBlock] || [is_register $gate]} continue
        if {[dict exists $reached $gate $unit]} continue
        dict set reached $gate $unit 1
        lappend queue $gate
      }
    }
  }
}

# Fences
proc fence {name boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { expr {int(round($value * $dbu))} }] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  odb::dbGroup_create $region $name
}

set core_top [expr {[$core yMax] / double($dbu)}]
set band_bottom [expr {$partition_top + $strip}]
set row_a_top [expr {$row_a + $sram_height}]
set row_b_top [expr {$row_b + $sram_height}]
set field_left [lindex $column_left 0]
set field_middle [expr {($field_left + $field_right) / 2}]
set channel_middle [expr {($row_a_top + $row_b) / 2}]
set east_left [expr {[[[lindex $partitions end] getBBox] xMin] / double($dbu)}]

# Compaction at the mean of the four copies' object pins, next to the partitions' north
# edge. Running sums, density, class map and the update's tap select above it in the band,
# and the register block and AHB-Lite to the east, towards the AHB pins. The west of the band
# stays free for the configuration and density wiring to the first copies.
set object_pins {}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {[string match obj_data* [[$iterm getMTerm] getName]]} {
      lappend object_pins [expr {[[$iterm getBBox] xCenter] / double($dbu)}]
    }
  }
}
set compaction_middle [expr {[tcl::mathop::+ {*}$object_pins] / [llength $object_pins]}]
set upper_bottom [expr {$band_bottom + 110}]
set registers_left [expr {$core_right - 300}]
set groups [dict create]
dict set groups south [fence south [list [list [expr {$compaction_middle - 600}] $upper_bottom \
  [expr {$registers_left - 20}] $row_a]]]
dict set groups registers [fence registers [list [list $registers_left $band_bottom \
  [expr {$core_right - 20}] $row_a]]]

# Update slices beside their macros, each with the part of the channel next to its read port
# and the rows of its read-data registers. Slice j serves memory j: 0 and 1 in row A, 2 and 3
# in row B, the odd ones to the east. The update's control stays free and settles between
# the slices, the sums and the SRAM addresses.
set register_rows [expr {3 * $row_height}]
set channel_inner 200.0
foreach slice {0 1 2 3} {
  set bottom [expr {$slice < 2 ? $row_a : $row_b}]
  if {$slice < 2} {
    set channel_box [list $row_a_top $channel_middle]
    set rows_box [list $row_a_top [expr {$row_a_top + $register_rows}]]
  } else {
    set channel_box [list $channel_middle $row_b]
    set rows_box [list [expr {$row_b - $register_rows}] $row_b]
  }
  if {$slice % 2 == 0} {
    set inner [expr {$field_middle - $channel_inner}]
    set boxes [list [list $core_left $bottom $field_left [expr {$bottom + $sram_height}]] \
      [list $field_left [lindex $channel_box 0] $inner [lindex $channel_box 1]] \
      [list $inner [lindex $rows_box 0] [expr {$field_left + $sram_width}] [lindex $rows_box 1]]]
  } else {
    set inner [expr {$field_middle + $channel_inner}]
    set boxes [list [list $field_right $bottom $core_right [expr {$bottom + $sram_height}]] \
      [list $inner [lindex $channel_box 0] $field_right [lindex $channel_box 1]] \
      [list [expr {$field_right - $sram_width}] [lindex $rows_box 0] $inner [lindex $rows_box 1]]]
  }
  dict set groups slice_$slice [fence slice_$slice $boxes]
}

# Output registers and fast command, in the north band beside the north pins
dict set groups outputs [fence outputs [list [list [expr {$field_middle - 300}] $row_b_top [expr {$field_middle + 300}] $core_top]]]

# Members: registers by name, gates reached from one unit alone
set members [dict create]
dict for {register unit} $unit_of {
  [dict get $groups $unit] addInst $register
  dict incr members $unit
}
set shared 0
dict for {gate units} $reached {
  if {[dict size $units] == 1} {
    set unit [lindex [dict keys $units] 0]
    [dict get $groups $unit] addInst $gate
    dict incr members $unit
  } else {
    incr shared
  }
}
dict for {unit group} $groups {
  set cell_area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set fence_area 0.0
  foreach box [[$group getRegion] getBoundaries] {
    set fence_area [expr {$fence_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
  puts [format "Fence %s: %d cells, %.0f um2 of cells in %.0f um2 (%.0f%%)" $unit \
    [llength [$group getInsts]] $cell_area $fence_area [expr {100 * $cell_area / $fence_area}]]
}
puts "Fences: $shared gates feed several units and stay free"
