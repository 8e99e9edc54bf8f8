# Partitions and SRAMs of the top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set site_width 0.46
set row_height 2.72

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Partitions, in module order from the west
# Each is found by the module input that feeds its cell_in pins.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "stc_part"} continue
  set net [[$inst findITerm {cell_in[0]}] getNet]
  set port [[lindex [$net getBTerms] 0] getName]
  if {![regexp {^mod([0-3])_cells} $port -> module]} {
    error "partition [$inst getName] takes cell_in from $port"
  }
  lappend partitions [list $module $inst]
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
if {[llength $partitions] != 4} {
  error "found [llength $partitions] partitions"
}

# The widest channel on the site grid under the specification's 40 um
set channel [expr {floor(40.0 / $site_width) * $site_width}]
lassign [size_of [lindex $partitions 0]] partition_width partition_height
set row_width [expr {4 * $partition_width + 3 * $channel}]
if {$row_width > $core_right - $core_left + 0.001} {
  error "four partitions and their channels need $row_width um"
}

# Six rows below the partitions take the module input buffers. A strip of rows under 14 um
# gets no taps, and the tap step removes it.
set partition_left [expr {$core_left + round(($core_right - $core_left - $row_width) / 2 / $site_width) * $site_width}]
set partition_bottom [expr {$core_bottom + 6 * $row_height}]
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $partition_left $partition_bottom] -orientation R0 -exact
  set partition_left [expr {$partition_left + $partition_width + $channel}]
}
set partition_top [expr {$partition_bottom + $partition_height}]

# SRAMs in two rows, the first half of the memories in row A
# Row A stands in R0 with its dout1 edge to the north, row B is mirrored so that its dout1
# edge faces south. Both read ports then face the channel between the rows.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] { lindex $entry 1 }]
set columns [expr {[llength $srams] / 2}]
lassign [size_of [lindex $srams 0]] sram_width sram_height

# The global router's cells are 15 met2 tracks (6.9 um) high, and the SRAM pins route best
# with the top edge about 0.8 um above a cell boundary (2.5 and 3.6 um overflow there). Each
# row is moved north to the nearest placement row that gives about that offset.
proc sram_row_bottom {target core_bottom row_height sram_height} {
  set best {}
  for {set step 0} {$step <= 6} {incr step} {
    set bottom [expr {$core_bottom + (round(($target - $core_bottom) / $row_height) + $step) * $row_height}]
    set offset [expr {fmod($bottom + $sram_height, 6.9)}]
    set cost [expr {abs($offset - 0.8) + abs($bottom - $target) / 100.0}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $bottom]
    }
  }
  lindex $best 1
}

# The south band for the top logic, then at least 60 um around every macro: the channel
# between the rows holds the dout1 registers and the update logic, and the gaps between
# the columns carry the wires past the macro field.
set gap 60.0
set south_band $::env(TOP_SOUTH_BAND)
set channel_between_rows $::env(TOP_ROW_CHANNEL)
set column_gap $::env(TOP_COLUMN_GAP)
set row_a [sram_row_bottom [expr {$partition_top + $south_band + $gap}] $core_bottom $row_height $sram_height]
set row_b [sram_row_bottom [expr {$row_a + $sram_height + $channel_between_rows}] $core_bottom $row_height $sram_height]
set field_width [expr {$columns * $sram_width + ($columns - 1) * $column_gap}]
set field_left [expr {($core_left + $core_right - $field_width) / 2}]
set column_left {}
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$field_left + $column * ($sram_width + $column_gap)}]
  lappend column_left [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}
foreach inst [lrange $srams 0 $columns-1] x $column_left {
  place_macro -macro_name [$inst getName] -location [list $x $row_a] -orientation R0 -exact
}
foreach inst [lrange $srams $columns end] x $column_left {
  place_macro -macro_name [$inst getName] -location [list $x $row_b] -orientation MX -exact
}

# Gaps between the SRAM columns
# They carry the output slots and the address wires across the macro field. Without a
# blockage the placer fills them with logic and global routing overflows at their mouths.
foreach left [lrange $column_left 0 end-1] {
  set x1 [expr {$left + $sram_width}]
  set x2 [expr {$x1 + $column_gap}]
  create_blockage -region [list $x1 $row_a $x2 [expr {$row_b + $sram_height}]] -soft
}

puts "Floorplan: partitions at y $partition_bottom, SRAM rows at y $row_a and $row_b, columns at x $column_left"
