# Unit fences, which hold the units only during global placement
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# Read registers and slot registers, held in place until now, are legalised with the rest.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isSequential]} {
    $inst setPlacementStatus PLACED
  }
}

source $::env(PROJECT_DIR)/flow/stc_top/input_buffers.tcl

# Spare cells for metal-only fixes
source $::env(PROJECT_DIR)/flow/common/spares.tcl
