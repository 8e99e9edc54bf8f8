# Cells, nets, pins and outlines of a saved top layout, as tab-separated text
# A missing database is an error of its own, because read_db on a bad path can leave an empty
# block and the dump would then be written empty.
if {![file readable $::env(CENSUS_DB)]} {
  puts stderr "census dump: cannot read the database $::env(CENSUS_DB)"
  exit 1
}
read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts stderr "census dump: $::env(CENSUS_DB) holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set out $::env(CENSUS_OUT)
file mkdir $out

proc um {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

# Die, core and hard blocks
set outline [open $out/outline.tsv w]
set lines(outline.tsv) 2
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $outline [join [list $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr lines(outline.tsv)
  set box [$inst getBBox]
  puts $outline [join [list block [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [$inst getName] [[$inst getMaster] getName] [$inst getOrient]] \t]
}
close $outline

# Standard cells and blocks
# Taps, fillers and decaps are left out, since they carry no signal.
set physical {^sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_}
set cells [open $out/cells.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp $physical [$master getName]]} continue
  incr lines(cells.tsv)
  set box [$inst getBBox]
  puts $cells [join [list [$inst getName] [$master getName] \
    [um [$box xCenter]] [um [$box yCenter]] \
    [format %.2f [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]] \
    [$inst getPlacementStatus]] \t]
}
close $cells

# Signal and clock nets: drivers, then loads, with ports as PORT/name
set nets [open $out/nets.tsv w]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers PORT/[$bterm getName]
    } else {
      lappend loads PORT/[$bterm getName]
    }
  }
  incr lines(nets.tsv)
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? -1 : [$wire getLength] / double($dbu)}]
  puts $nets [join [list [$net getName] $type [format %.1f $length] [join $drivers " "] [join $loads " "]] \t]
}
close $nets

# Top ports
set ports [open $out/ports.tsv w]
set lines(ports.tsv) 0
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins]} continue
  incr lines(ports.tsv)
  set box [[lindex $pins 0] getBBox]
  puts $ports [join [list [$bterm getName] [$bterm getIoType] [um [$box xCenter]] [um [$box yCenter]]] \t]
}
close $ports

# Signal pins of the partitions and SRAMs
set block_pins [open $out/block_pins.tsv w]
set lines(block_pins.tsv) 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr lines(block_pins.tsv)
    set box [$iterm getBBox]
    puts $block_pins [join [list "[$inst getName]/[[$iterm getMTerm] getName]" \
      [um [$box xCenter]] [um [$box yCenter]]] \t]
  }
}
close $block_pins

# Line counts, written last
# The reader compares every file with its count, so that a dump cut short by a failed session
# is refused rather than counted.
set counts [open $out/counts.tsv w]
foreach name [lsort [array names lines]] {
  puts $counts [join [list $name $lines($name)] \t]
}
close $counts

puts "census dump: [file tail $::env(CENSUS_DB)] written to $out"
