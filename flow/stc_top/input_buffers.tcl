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

# Halo blockages in the rows under the partitions
# Macro placement runs the outer partitions' halos down to the core's edge, over the rows
# that hold their input buffers, and legalisation then moved the buffers out of them and
# along the rows. Global placement has kept other logic out of these rows by now.
set removed 0
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] <= $strip_top} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Input buffers: $removed blockages removed from the rows under the partitions"

set moved {}
foreach bterm [$block getBTerms] {
  if {![regexp {^mod[0-3]_cells} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {[[$buffer getMaster] isBlock]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {[$pin xCenter] - [[$buffer getMaster] getWidth] / 2}]
    $buffer setLocation $x [expr {$strip_top - 3 * $row_height}]
    lappend moved $buffer
  }
}
puts "Input buffers: [llength $moved] put below their pins"

# Repeaters between the input buffers and the partitions
# Timing-driven placement buffers these nets while the input buffers still lie far from their
# partition pins. Once the buffers sit under the pins the nets are a few microns long, so the
# repeaters come out: left in, they crowd the rows under the partitions, and legalisation then
# pushed input buffers up to 200 um along them, whose nets detoured by 2 mm. Inverter pairs come
# out too: one left 900 um away made a cell_in net 831 um long for 22 um of pin distance.
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return "" }
  [lindex $loads 0] getInst
}

set repeaters {}
set pairs 0
foreach buffer $moved {
  set net [[$buffer findITerm X] getNet]
  while {$net ne "NULL"} {
    set load [single_load $net]
    if {$load eq ""} break
    set cell [[$load getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} $cell]} {
      lappend repeaters [$load getName]
      set net [[$load findITerm X] getNet]
      continue
    }
    if {![regexp {^sky130_fd_sc_hd__(inv|clkinv)_[0-9]+$} $cell]} break
    set middle [[$load findITerm Y] getNet]
    set second [single_load $middle]
    if {$second eq "" || ![regexp {^sky130_fd_sc_hd__(inv|clkinv)_[0-9]+$} [[$second getMaster] getName]]} break
    set out [[$second findITerm Y] getNet]
    if {[llength [$out getBTerms]]} break

    # the pair's loads move to the net ahead of it
    set sinks {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $load
    odb::dbInst_destroy $second
    odb::dbNet_destroy $middle
    odb::dbNet_destroy $out
    incr pairs
  }
}
if {[llength $repeaters]} {
  remove_buffers {*}$repeaters
}
puts "Input buffers: [llength $repeaters] repeaters and $pairs inverter pairs removed towards the partitions"

# Test inputs of the partitions on nets of their own
# scan_en and test_mode also reach thousands of the top's flops and gates, and the partition
# pins took whatever branch of that tree the repair built nearby: one ran 2,100 um round for a
# pin 79 um from the port. Each port now feeds the four partition pins through a buffer of
# their own at the port, and repair buffers that net along the partitions' edge. The port's
# net stays as it is, or hold repair and rebuffering hang the partitions' buffer on a branch
# of the tree again (1,244 um for 72 um in one layout).
proc pass_through {inst} {
  regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|bufinv)_[0-9]+$} [[$inst getMaster] getName]
}

proc prune_dangling {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![pass_through $driver]} { return }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stc_part"} { lappend partitions $inst }
}
foreach port {scan_en test_mode} {
  set port_net [[$block findBTerm $port] getNet]
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "${port}_partition_buffer"]
  $buffer setLocation [expr {max([$port_box xMax], [[$block getCoreArea] xMin])}] [$port_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  $port_net setDoNotTouch 1
  set net [odb::dbNet_create $block "${port}_partitions"]
  [$buffer findITerm X] connect $net
  set count 0
  foreach inst $partitions {
    set pin [$inst findITerm $port]
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    prune_dangling $old
    incr count
  }
  puts "Input buffers: $port reaches $count partition pins through ${port}_partition_buffer"
}
global_connect
