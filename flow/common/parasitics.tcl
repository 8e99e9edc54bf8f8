# Parasitics of a routed block at one corner of wire
# The block is read from its DEF and extracted as sign-off extracts it, so that a chip team
# times the same wires that we signed off. The flow's own database holds the platform's cut
# resistances, which are a tenth of the kit's on via3 and less still on via4, so the cuts
# take the values of the kit's technology LEF instead.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# Cut resistances
set cut_ohms [dict create]
set layer ""
set file [open $::env(VIEW_CUT_LEF)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cut_ohms $layer $ohms
  }
}
close $file

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  set name [$layer getName]
  if {![dict exists $cut_ohms $name]} {
    error "the kit's technology LEF gives no resistance for the cut layer $name"
  }
  $layer setResistance [dict get $cut_ohms $name]
  puts "Cut $name: [dict get $cut_ohms $name] ohm"
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_FILE)
