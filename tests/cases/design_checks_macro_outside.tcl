# deliberate test bug: one macro is moved past the east edge of the core
source flow/settings.tcl
read_db build/pnr/2_place.odb
foreach lib $LIB_SLOW {
  read_liberty $lib
}
read_sdc constraints/func.sdc

set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$core xMax] - 1000}] [[$inst getBBox] yMin]
    break
  }
}
source flow/design_checks.tcl
