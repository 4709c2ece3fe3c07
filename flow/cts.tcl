source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
set_thread_count $THREAD_COUNT

set results $::env(RESULTS_DIR)
read_db $results/2_place.odb

# corners
# Setup is closed at SS and hold at SS and FF, so both corners stay loaded
# through every repair. The register files have one view, read for each.
define_corners ss ff
foreach lib $LIB_SLOW {
  read_liberty -corner ss $lib
  read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
read_sdc $::env(SDC_FILE)
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
if {[info exists AREA_PER_PERIOD]} {
  set_opt_config -area_per_period $AREA_PER_PERIOD
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# clock tree
# The platform estimates clock wires at about 51 ohm/um, while the tree is
# routed on M4 to M7 at 12 to 20, so the tree is sized on M5's values. The
# skew bound of 40 ps leaves 20 ps of the 60 ps limit to routing.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -max_skew 40
report_cts -out_file $results/3_cts_tree.rpt

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(SDC_FILE)

# repair at both corners
# Setup keeps 10 ps for the routed wires, and hold keeps the repair margin.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_stage $results/3_cts
report_clock_sinks $results/3_cts_clock.rpt
report_macro_hold $results/3_cts_macro_hold.rpt

write_db $results/3_cts.odb
write_def $results/3_cts.def
