# Read data registers at the SRAM read ports
# The SRAMs give read data after the falling clock edge, so the register on each dout1 pin has
# half a cycle and must stand at the dout1 edge. Each is put in one of the two rows outside
# that edge, straight across from its pin, and held there while the placer runs, so that the
# update logic gathers in the channel between the SRAM rows. The post-placement hook frees them
# again for legalisation.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]

set held 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} continue

  # The two placement rows nearest the dout1 edge, outside the macro and its halo
  set box [$sram getBBox]
  set pins [lsearch -all -inline -glob [lmap iterm [$sram getITerms] { [$iterm getMTerm] getName }] dout1*]
  set north [expr {[[[$sram findITerm [lindex $pins 0]] getBBox] yCenter] > [$box yCenter]}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > [$box xCenter] || [$row_box xMax] < [$box xCenter]} continue
    if {$north && [$row_box yMin] >= [$box yMax]} {
      lappend rows [$row_box yMin]
    } elseif {!$north && [$row_box yMax] <= [$box yMin]} {
      lappend rows [$row_box yMin]
    }
  }
  set rows [lrange [lsort -integer {*}[expr {$north ? "-increasing" : "-decreasing"}] -unique $rows] 0 1]

  foreach pin $pins {
    set iterm [$sram findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    regexp {\[([0-9]+)\]} $pin -> bit
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {$flop eq $sram || ![[$flop getMaster] isSequential]} continue
      set width [[$flop getMaster] getWidth]
      set x [expr {[[$iterm getBBox] xCenter] - $width / 2}]
      set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
      $flop setLocation $x [lindex $rows [expr {$bit % 2}]]
      $flop setPlacementStatus FIRM
      incr held
    }
  }
}
puts "Read registers: $held held at the SRAM read ports"

# Slot registers of the compaction at the middle of the object pins
# Every object of all four partitions can reach every slot within the cycle, so the slot
# registers belong at the mean of the partitions' object pins, across the middle of the band.
# Left free, timing-driven placement drew them into the east strip, 1.2 mm from the objects
# of the first partition. They are held in a block there while the placer runs, and the
# post-placement hook frees them with the read registers.
set dbu [$block getDbUnitsPerMicron]
set pins {}
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "stc_part"} continue
  set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  foreach iterm [$inst getITerms] {
    if {[string match obj_data* [[$iterm getMTerm] getName]]} {
      lappend pins [[$iterm getBBox] xCenter]
    }
  }
}
set slots {}
foreach inst [$block getInsts] {
  if {[string match {u_compaction.slots_q*} [string map {\\ {}} [$inst getName]]]} {
    lappend slots $inst
  }
}
if {![llength $pins] || ![llength $slots]} {
  error "found [llength $pins] object pins and [llength $slots] slot registers"
}
set middle [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set columns 12
set pitch [expr {int(ceil(12.0 * $dbu / $site_width)) * $site_width}]
set left [expr {$middle - $columns * $pitch / 2}]
set left [expr {[$core xMin] + round(double($left - [$core xMin]) / $site_width) * $site_width}]
set bottom [expr {$partition_top + int(120.0 * $dbu)}]
set bottom [expr {[$core yMin] + ((($bottom - [$core yMin]) + $row_height - 1) / $row_height) * $row_height}]
set index 0
foreach flop [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $slots] {
  $flop setLocation [expr {$left + ($index % $columns) * $pitch}] [expr {$bottom + ($index / $columns) * $row_height}]
  $flop setPlacementStatus FIRM
  incr index
}
puts [format "Slot registers: %d held at x %.1f um, y %.1f um" $index [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]
