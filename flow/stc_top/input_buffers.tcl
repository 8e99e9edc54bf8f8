# Module input buffers below their pins
# Global placement leaves some of the buffers between the south pins and the partitions
# over a partition, and legalisation then moves them to its far side, up to 900 um away.
# Each buffer is put straight below the partition pin that it feeds, in the rows under the
# partitions, before repair and legalisation.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stc_part"} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
  }
}
set row_height [expr {round(2.72 * $dbu)}]

set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^mod[0-3]_cells} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {[[$buffer getMaster] isBlock]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {[$pin xCenter] - [[$buffer getMaster] getWidth] / 2}]
    $buffer setLocation $x [expr {$strip_top - 3 * $row_height}]
    incr moved
  }
}
puts "Input buffers: $moved put below their pins"
