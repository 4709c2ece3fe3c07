source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
set_thread_count $THREAD_COUNT

set results $::env(RESULTS_DIR)
read_db $results/3_cts.odb
define_corners ss ff
foreach lib $LIB_SLOW {
  read_liberty -corner ss $lib
  read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
if {[info exists AREA_PER_PERIOD]} {
  set_opt_config -area_per_period $AREA_PER_PERIOD
}
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# global route
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
# M2 and M3 lose a fifth of their tracks to pin access. Above the macro
# band only M5 to M7 pass, so the upper layers keep more capacity. The
# platform's flat 0.25 left edges over capacity on M4 and M6 that the
# router then filled without violations.
set_global_routing_layer_adjustment M2-M3 0.2
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.1
global_route -congestion_report_file $results/4_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $results/4_route_global

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $HOLD_MARGIN
repair_design
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage $results/4_route_repaired

# detailed route
detailed_route -output_drc $results/4_route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

# fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $results/4_route.odb
write_def $results/4_route.def

# extracted timing
# The extraction comes after the database is written, because it drops the
# router's patches.
extract_to $results/4_route.spef
report_stage $results/4_route
report_clock_sinks $results/4_route_clock.rpt
report_wire_length -summary
