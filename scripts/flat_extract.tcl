# Netlist and parasitics of one level's routed layout for flat timing
# EXTRACT_LEFS and EXTRACT_DEF: the layout; EXTRACT_NETLIST: Verilog out;
# EXTRACT_CORNERS: {spef rules tech_lef} for each corner

if {[catch {
  foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
  read_def $::env(EXTRACT_DEF)

  # Netlist without fill, decap and tap cells
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {!$signals} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $::env(EXTRACT_NETLIST)

  foreach {spef rules tech_lef} $::env(EXTRACT_CORNERS) {
    # The platform's technology LEF gives no cut resistance, so it is taken from one of the kit's.
    set file [open $tech_lef]
    set cuts 0
    set layer ""
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - layer]} {
        set cut 0
      } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
      } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - ohms]} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer ne "NULL"} {
          $tech_layer setResistance $ohms
          incr cuts
        }
      } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line - name] && $name eq $layer} {
        set layer ""
      }
    }
    close $file
    if {!$cuts} { error "no cut resistance in $tech_lef" }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    puts "Extracted [file tail $spef] with [file tail $rules] and $cuts cut resistances"
  }
} message]} {
  puts "Error: $message"
  exit 1
}
exit 0
