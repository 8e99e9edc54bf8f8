# Feed points for the IR analysis: the end of every met4 and met5 strap on the core boundary,
# where the chip's ring joins the core. Prints the [power] sources of signoff/stc_top.toml.
read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# A point 1 um inside each strap end that lies on the core edge
proc ends {net} {
  upvar core core dbu dbu
  set inset [expr {round(1.0 * $dbu)}]
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "met5"} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] <= [$core xMin]} { lappend points [list met5 [expr {[$core xMin] + $inset}] $y] }
        if {[$box xMax] >= [$core xMax]} { lappend points [list met5 [expr {[$core xMax] - $inset}] $y] }
      } elseif {$layer eq "met4"} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMin] <= [$core yMin]} { lappend points [list met4 $x [expr {[$core yMin] + $inset}]] }
        if {[$box yMax] >= [$core yMax]} { lappend points [list met4 $x [expr {[$core yMax] - $inset}]] }
      }
    }
  }
  lsort -unique $points
}

foreach name {VDD VSS} {
  set points [ends [$block findNet $name]]
  set rows [lmap point $points {
    lassign $point layer x y
    format {["%s", %.3f, %.3f]} $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  }]
  puts "sources.$name = \[\n  [join $rows ",\n  "],\n\]"
}
