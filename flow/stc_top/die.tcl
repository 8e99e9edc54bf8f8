# Die of the top, from the outlines of the partition and the SRAM
# The row of four partitions sets the width. The height is the stack from the south edge:
# rows for the input buffers, the partitions, the south band, the two SRAM rows with their
# gaps, and the north band.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set site_width 0.46
set row_height 2.72

set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    stc_part {
      set partition_width [expr {[$master getWidth] / double($dbu)}]
      set partition_height [expr {[$master getHeight] / double($dbu)}]
    }
    sky130_sram_1kbyte_1rw1r_32x256_8 {
      set sram_width [expr {[$master getWidth] / double($dbu)}]
      set sram_height [expr {[$master getHeight] / double($dbu)}]
      incr sram_count
    }
  }
}

# Width: four partitions and three channels, the widest on the site grid under 40 um.
# The SRAM field, two rows of half the SRAMs each, must fit with 60 um on either side.
set channel [expr {floor(40.0 / $site_width) * $site_width}]
set core_width [expr {4 * $partition_width + 3 * $channel}]
set field_width [expr {$sram_count / 2 * $sram_width + ($sram_count / 2 - 1) * $::env(TOP_COLUMN_GAP)}]
if {$field_width + 2 * 60.0 > $core_width} {
  error "the SRAM field ($field_width um) does not fit the row of partitions ($core_width um)"
}

# Height: six rows of input buffers, the partitions, the south band and 60 um below row A,
# the two SRAM rows and the channel between them, and the north band. Each SRAM row is moved
# north onto the router's grid as the floorplan moves it, so the stack holds no reserve.
source $::env(PROJECT_DIR)/flow/stc_top/sram_rows.tcl
set margin_y [expr {2 * $row_height}]
set partition_top [expr {$margin_y + 6 * $row_height + $partition_height}]
set row_a [sram_row_bottom [expr {$partition_top + $::env(TOP_SOUTH_BAND) + 60.0}] south $margin_y $row_height $sram_height]
set row_b [sram_row_bottom [expr {$row_a + $sram_height + $::env(TOP_ROW_CHANNEL)}] north $margin_y $row_height $sram_height]
set stack [expr {$row_b + $sram_height + $::env(TOP_NORTH_BAND) - $margin_y}]
set core_rows [expr {int(ceil($stack / $row_height))}]
set core_height [expr {$core_rows * $row_height}]

# Margins for the pins and the strap ends: 34 sites on the sides and 2 rows at the bottom and
# the top, with the die in whole microns
set margin_x [expr {34 * $site_width}]
set die_width [expr {ceil($core_width + 2 * $margin_x)}]
set die_height [expr {ceil(2 * $margin_y + $core_height)}]
set margin_x [expr {round(($die_width - $core_width) / 2 / $site_width) * $site_width}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Die: partitions %.2f x %.2f um, %d SRAMs %.2f x %.2f um, core %.2f x %.2f um, die %.0f x %.0f um" \
  $partition_width $partition_height $sram_count $sram_width $sram_height $core_width $core_height \
  $die_width $die_height]
