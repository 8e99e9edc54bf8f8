# Spare cells held where legalisation put them
# Later legalisation after repair and the clock tree would otherwise spread a cluster, since
# nothing but its tie net holds it together.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "Spares: $held cells fixed in place"
