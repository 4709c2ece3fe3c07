source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
set_thread_count $THREAD_COUNT

set results $::env(RESULTS_DIR)
read_db $results/4_route.odb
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
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
read_parasitics $results/4_route.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# failing ends on extracted wires
# Hold is held to the repair margin, because the sign-off extraction read up
# to a few ps less hold at FF than this one on the row store write data.
set failing {}
foreach corner {ss ff} {
  foreach side {max min} {
    set slack [worst_slack -$side -scene $corner]
    set floor [expr {$side eq "min" ? $HOLD_MARGIN : 0}]
    if {$slack < $floor} {
      lappend failing [format "%s %s %.1f" $corner $side $slack]
    }
  }
}

# repair round
# Only cells that repair adds or resizes are placed and routed again. The
# database passes unchanged when no end fails.
if {[llength $failing]} {
  puts "repairing: [join $failing {, }]"
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $HOLD_MARGIN
  if {[info exists ECO_REPAIR_DESIGN] && $ECO_REPAIR_DESIGN} {
    repair_design
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $results/5_eco_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
} else {
  puts "no failing ends at ss or ff, nothing to repair"
}

write_db $results/5_eco.odb
write_def $results/5_eco.def

if {[llength $failing]} {
  extract_to $results/5_eco.spef
} else {
  file copy -force $results/4_route.spef $results/5_eco.spef
}
report_stage $results/5_eco
