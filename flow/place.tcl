source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREAD_COUNT

set results $::env(RESULTS_DIR)
read_db $results/1_floorplan.odb
foreach lib $LIB_SLOW {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
if {[info exists AREA_PER_PERIOD]} {
  set_opt_config -area_per_period $AREA_PER_PERIOD
}

# first placement, for the chains
global_placement -timing_driven -density $PLACE_DENSITY

# scan chains
if {$::env(SCAN)} {
  if {![file exists $SCAN_STITCH_TCL]} {
    error "scan is asked for, but $SCAN_STITCH_TCL does not exist"
  }
  source $SCAN_STITCH_TCL
} else {
  puts "WARNING: scan chains not stitched (SCAN=0)"
}

# placement with the chains
global_placement -incremental -timing_driven -density $PLACE_DENSITY

# port buffers
# Every port meets a buffer of its own, so the outside driver and load see one
# known pin and the registers at the ports keep their budgets.
buffer_ports -inputs -outputs
detailed_placement

# repair at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set report $results/2_place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_design_area >> $report

# cells by threshold voltage, taps and macros aside
set cells 0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}

# worst setup slack by unit, over register and macro inputs
set worst [dict create]
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    continue
  }
  set name [get_full_name $pin]
  if {[regexp {^g_group\[\d+\]\.(u_[a-z_]+)} $name -> unit]} {
    set unit "g_group\[*\].$unit"
  } elseif {![regexp {^(u_[a-z_]+)} $name -> unit]} {
    set unit other
  }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $name]
  }
}

set file [open $report a]
puts $file [format "setup target %s ps: %s" $SETUP_SLACK_TARGET \
  [expr {[sta::worst_slack -max] >= $SETUP_SLACK_TARGET ? "met" : "missed"}]]
puts $file [format "placed cells %d (RVT %d, LVT %d, SLVT %d, %.1f%% SLVT)" $cells \
  [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]
puts $file "\nworst setup slack by unit (ps)"
foreach unit [lsort [dict keys $worst]] {
  puts $file [format "  %-24s %8.1f  %s" $unit {*}[dict get $worst $unit]]
}
puts $file ""
close $file

report_checks -path_delay max -sort_by_slack -group_path_count $REPORT_PATH_COUNT -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -digits 1

# design checks that stop the flow
source [file join [file dirname [info script]] design_checks.tcl]

write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
