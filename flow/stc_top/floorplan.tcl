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
# edge faces south. Both read ports then face the channel between the rows. The east column
# is also mirrored about the vertical axis. The write port (din0, wmask0 and most of addr0)
# lies in the western part of the macro, so in the outer columns it faces the free area
# beside the field. With three columns the middle column's write port faces the west gap,
# and the read address pins of the west and middle columns face the gaps east of them.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] { lindex $entry 1 }]
set columns [expr {[llength $srams] / 2}]
lassign [size_of [lindex $srams 0]] sram_width sram_height

source $::env(PROJECT_DIR)/flow/stc_top/sram_rows.tcl

# The south band for the top logic, then at least 60 um around every macro: the channel
# between the rows holds the dout1 registers and the update logic, and the gaps between
# the columns carry the wires past the macro field.
set gap 60.0
set south_band $::env(TOP_SOUTH_BAND)
set channel_between_rows $::env(TOP_ROW_CHANNEL)
set column_gap $::env(TOP_COLUMN_GAP)
set row_a [sram_row_bottom [expr {$partition_top + $south_band + $gap}] south $core_bottom $row_height $sram_height]
set row_b [sram_row_bottom [expr {$row_a + $sram_height + $channel_between_rows}] north $core_bottom $row_height $sram_height]
set field_width [expr {$columns * $sram_width + ($columns - 1) * $column_gap}]
set field_left [expr {($core_left + $core_right - $field_width) / 2}]
set column_left {}
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$field_left + $column * ($sram_width + $column_gap)}]
  lappend column_left [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}
set row_a_orientations [lrepeat $columns R0]
set row_b_orientations [lrepeat $columns MX]
if {$columns > 1} {
  lset row_a_orientations end MY
  lset row_b_orientations end R180
}
foreach inst [lrange $srams 0 $columns-1] x $column_left orientation $row_a_orientations {
  place_macro -macro_name [$inst getName] -location [list $x $row_a] -orientation $orientation -exact
}
foreach inst [lrange $srams $columns end] x $column_left orientation $row_b_orientations {
  place_macro -macro_name [$inst getName] -location [list $x $row_b] -orientation $orientation -exact
}

# Gaps between the SRAM columns
# They carry the output slots and the address wires across the macro field. Without a
# blockage the placer fills them with logic and global routing overflows at their mouths.
foreach left [lrange $column_left 0 end-1] {
  set x1 [expr {$left + $sram_width}]
  set x2 [expr {$x1 + $column_gap}]
  create_blockage -region [list $x1 $row_a $x2 [expr {$row_b + $sram_height}]] -soft
}

# Outer corners of row A
# The write port's control pins and the write data of row A turn round these corners, where
# the wires from the sides meet those of the south band. Cells are kept out of a square at
# each corner, so that their pins take no routing there.
set corner 50.0
set field_right [expr {[lindex $column_left end] + $sram_width}]
create_blockage -region [list [expr {[lindex $column_left 0] - $corner}] [expr {$row_a - $corner}] [lindex $column_left 0] [expr {$row_a + $corner}]] -soft
create_blockage -region [list $field_right [expr {$row_a - $corner}] [expr {$field_right + $corner}] [expr {$row_a + $corner}]] -soft

# Strip above the partitions
# Each partition brings about 250 pins up on met2 along its north edge, and their wires turn
# east or west within a few rows. A strip kept free of cells there leaves room for the turns.
set strip [expr {8 * $row_height}]
create_blockage -region [list $core_left $partition_top $core_right [expr {$partition_top + $strip}]] -soft

puts "Floorplan: partitions at y $partition_bottom, SRAM rows at y $row_a and $row_b, columns at x $column_left"

if {[env_var_equals TOP_UNIT_REGIONS 1]} {
  source $::env(PROJECT_DIR)/flow/stc_top/regions.tcl
}
