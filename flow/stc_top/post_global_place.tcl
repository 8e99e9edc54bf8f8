# Read registers, held at the SRAM read ports until now, are legalised with the rest.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isSequential]} {
    $inst setPlacementStatus PLACED
  }
}

source $::env(PROJECT_DIR)/flow/stc_top/input_buffers.tcl
