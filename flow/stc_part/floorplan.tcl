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

# Core in whole sites and rows, fixed at the RTL freeze of release 2.0
# The outline was sized from the synthesis at freeze (205,970 um2 of cells): a core twice as
# tall as wide at 50%, 987 sites by 334 rows. It no longer follows the synthesis, so that the
# top's die stays put, and we stop if the cells outgrow it.
set sites 987
set rows 334
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set utilization [expr {$cell_area / ($core_width * $core_height)}]
if {$utilization > 0.51} {
  error [format "synthesised cells fill %.1f%% of the fixed core, over 51%%: size the outline again" \
    [expr {100.0 * $utilization}]]
}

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
