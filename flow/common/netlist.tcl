# Netlists of a routed block, with and without supply pins
# Filler and tap cells have no function, so both netlists leave them out.
read_db $::env(VIEW_DB)

set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical_only $::env(VIEW_POWER_NETLIST)
