source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
set_thread_count $THREAD_COUNT

set results $::env(RESULTS_DIR)
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $results/routed.def
define_corners ss ff
foreach lib $LIB_SLOW {
  read_liberty -corner ss $lib
  read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
source $SET_RC_TCL
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
check_placement -verbose

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $physical_only $results/final.v

extract_to $results/final.spef
report_stage $results/final
report_clock_sinks $results/final_clock.rpt
report_macro_hold $results/final_macro_hold.rpt
