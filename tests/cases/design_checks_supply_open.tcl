# deliberate test bug: the VDD pin of one standard cell is taken off its net
source flow/settings.tcl
read_db build/pnr/2_place.odb
foreach lib $LIB_SLOW {
  read_liberty $lib
}
read_sdc constraints/func.sdc

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set pin [$inst findITerm VDD]
  if {$pin ne "NULL"} {
    $pin disconnect
    break
  }
}
source flow/design_checks.tcl
