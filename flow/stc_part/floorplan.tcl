# Partition outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Core in whole sites and rows
# Until the RTL freeze the outline follows the synthesis: a core twice as tall as wide, at 50%
# of the synthesised cell area, in whole sites and rows.
set target_area [expr {$cell_area / 0.50}]
set sites [expr {int(ceil(sqrt($target_area / 2.0) / $site_width))}]
set rows [expr {int(ceil(2.0 * $sites * $site_width / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set utilization [expr {$cell_area / ($core_width * $core_height)}]

# The margins are whole sites and rows too, so that the top can place the partition on its own rows.
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Outline: cells %.0f um2, core %.2f x %.2f um (%d sites, %d rows), die %.2f x %.2f um, utilisation %.1f%%" \
  $cell_area $core_width $core_height $sites $rows $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
