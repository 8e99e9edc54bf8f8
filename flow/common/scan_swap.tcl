# Scan flops in place of plain ones
# Each sky130 flop X has a scan twin sX with the extra pins SCD and SCE. odb cannot swap
# masters with different pins, so the twin is created anew and takes over the connections.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> prefix flop]} continue
  set scan_master [$db findMaster ${prefix}s$flop]
  if {$scan_master eq "NULL"} { utl::error FLW 911 "Scan swap: $master_name has no scan twin" }

  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master ${name}.scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops"
