source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
source [file join [file dirname [info script]] eco_queries.tcl]
set_thread_count $THREAD_COUNT

set results $::env(RESULTS_DIR)
read_db $::env(ECO_START)
define_corners ss ff
foreach lib $LIB_SLOW {
  read_liberty -corner ss $lib
  read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# A variant builds a known fault, so that the checks below are seen to fail:
# enable_only leaves ren_in on the old enable, apb_chain stitches into the
# APB chain, clock_root clocks the new gate from the core_clk port's net.
set variant [expr {[info exists ::env(ECO_VARIANT)] ? $::env(ECO_VARIANT) : ""}]
if {$variant ni {"" enable_only apb_chain clock_root}} {
  eco_fail "unknown variant $variant"
}

set block [ord::get_db_block]
eco_record_start
set_global_routing_layer_adjustment M2-M3 0.2
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.1
global_route -start_incremental

# signals of release 1.1
# Each register output is taken from the copy behind the buffer tree that
# lies nearest the new logic, in the polarity that the logic needs.
set regs_gate [eco_instance u_regs.u_priority_gate.u_cell]
set read_flop [eco_instance {u_regs.read_data[0]$_DFFE_PP_}]
set error_flop [eco_instance {u_regs.error$_DFFE_PP_}]
set address_flops {}
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  dict set address_flops $bit [eco_instance "u_apb_slave.held_address\[$bit\]\$_DFFE_PP_"]
}
eco_instances_matching {^u_apb_slave\.held_address\[[0-9]+\]\$_DFFE_PP_$} 10
set write_flop [eco_instance {u_apb_slave.held_write$_DFFE_PP_}]
set data_flop [eco_instance {u_apb_slave.held_write_data[0]$_DFFE_PP_}]
set request_flop [eco_instance {u_regs.u_request_sync.q$_DFF_P_}]
set acknowledge_flop [eco_instance {u_regs.acknowledge$_DFF_P_}]
set reset_flop [eco_instance {u_core_reset.stage[3]$_DFF_P_}]

set anchor [eco_centroid [list $regs_gate $read_flop $error_flop $write_flop $data_flop $request_flop \
  $acknowledge_flop {*}[dict values $address_flops]]]
lassign $anchor anchor_x anchor_y
puts [format "register logic anchored at (%.2f, %.2f)" [expr {$anchor_x / 1000.0}] [expr {$anchor_y / 1000.0}]]

set reset_n [eco_copy $reset_flop QN 1 $anchor]
set reset [eco_copy $reset_flop QN 0 $anchor]
set request_n [eco_copy $request_flop QN 1 $anchor]
set acknowledge_n [eco_copy $acknowledge_flop QN 1 $anchor]
set write_n [eco_copy $write_flop QN 1 $anchor]
set data_n [eco_copy $data_flop QN 1 $anchor]
set address_n {}
foreach bit [dict keys $address_flops] {
  dict set address_n $bit [eco_copy [dict get $address_flops $bit] QN 1 $anchor]
}
if {$reset eq "NULL"} {
  set reset [eco_net eco_core_reset]
  eco_gate INVx2_ASAP7_75t_R eco_core_reset_inv [list A $reset_n Y $reset] $anchor
}

# read and write of CONTROL
# Word 0x003: address bits 11:4 low and bits 3:2 high, from the flops' inverted outputs.
set busy [eco_net eco_busy]
set access [eco_net eco_access]
set word_high [eco_net eco_word_high]
set word_low [eco_net eco_word_low]
set word_bits [eco_net eco_word_bits]
set select [eco_net eco_select_control]
set access_select [eco_net eco_access_control]
set access_select_n [eco_net eco_access_control_n]
set write_select [eco_net eco_write_control]
set gate_enable [eco_net eco_control_enable]
set next_value [eco_net eco_full_read_next]
set control_clock [eco_net eco_control_clk]
set full_read_n [eco_net eco_full_read_n]
set full_read [eco_net eco_full_read]
set read_term [eco_net eco_read_control]
set read_next [eco_net eco_read_data_0_next]
set error_next [eco_net eco_error_next]

eco_gate NAND2x1_ASAP7_75t_R eco_busy_nand [list A $acknowledge_n B $reset_n Y $busy] $anchor
eco_gate NOR2x1_ASAP7_75t_R eco_access_nor [list A $busy B $request_n Y $access] $anchor
eco_gate AND4x1_ASAP7_75t_R eco_word_high_and [list A [dict get $address_n 11] B [dict get $address_n 10] \
  C [dict get $address_n 9] D [dict get $address_n 8] Y $word_high] $anchor
eco_gate AND4x1_ASAP7_75t_R eco_word_low_and [list A [dict get $address_n 7] B [dict get $address_n 6] \
  C [dict get $address_n 5] D [dict get $address_n 4] Y $word_low] $anchor
eco_gate NOR2x1_ASAP7_75t_R eco_word_bits_nor [list A [dict get $address_n 3] B [dict get $address_n 2] \
  Y $word_bits] $anchor
eco_gate AND3x1_ASAP7_75t_R eco_select_and [list A $word_high B $word_low C $word_bits Y $select] $anchor
eco_gate AND2x2_ASAP7_75t_R eco_access_and [list A $access B $select Y $access_select] $anchor
eco_gate NAND2x1_ASAP7_75t_R eco_access_nand [list A $access B $select Y $access_select_n] $anchor
eco_gate NOR2x1_ASAP7_75t_R eco_write_nor [list A $access_select_n B $write_n Y $write_select] $anchor
eco_gate OR2x2_ASAP7_75t_R eco_enable_or [list A $reset B $write_select Y $gate_enable] $anchor
eco_gate NOR2x1_ASAP7_75t_R eco_next_nor [list A $reset B $data_n Y $next_value] $anchor
eco_gate INVx2_ASAP7_75t_R eco_full_read_inv [list A $full_read_n Y $full_read] $anchor
eco_gate AND3x1_ASAP7_75t_R eco_read_and [list A $access_select B $write_n C $full_read Y $read_term] $anchor

# read data bit 0 and the error flag
# CONTROL reads FULL_READ on bit 0 and ends without error. Both flops load
# only on an access, so the old next state is widened by terms gated by it.
eco_insert_before $read_flop D OR2x2_ASAP7_75t_R eco_read_data_0_or A B $read_term $read_next
eco_insert_before $error_flop D AND2x2_ASAP7_75t_R eco_error_and A B $access_select_n $error_next

# register and its clock gate
# The gate takes the clock net of the PRIORITY register's gate, so the new
# flop is clocked at the latency of the other configuration registers.
set regs_clock [eco_pin_net $regs_gate CLK]
if {$variant eq "clock_root"} {
  set regs_clock [[$block findBTerm core_clk] getNet]
}
set test_enable [eco_pin_net $regs_gate SE]
set control_gate [eco_gate ICGx2_ASAP7_75t_R u_regs.u_control_gate.u_cell \
  [list CLK $regs_clock ENA $gate_enable SE $test_enable GCLK $control_clock] $anchor]
set control_flop [eco_gate SDFHx1_ASAP7_75t_R {u_regs.full_read$_DFF_P_} \
  [list CLK $control_clock D $next_value QN $full_read_n] $anchor]

# read enables of the lane macros and of row-store copy 1
# Per group FULL_READ is ANDed with copy 0's enable, which is the group's
# active, and ORed into each other enable on the net that feeds both the
# wrapper's clock gate and its macro's ren_in.
set wrappers {}
foreach group {0 1} {
  set copy_gate [eco_instance "u_storage.g_group\[$group\].g_copy\[0\].u_row_store.u_read_gate.u_cell"]
  set copy_macro [eco_instance "u_storage.g_group\[$group\].g_copy\[0\].u_row_store.u_macro"]
  set active [eco_active_net $copy_gate $copy_macro]
  set group_full [eco_net "eco_full_read_g$group"]
  eco_gate AND2x2_ASAP7_75t_R "eco_full_read_and_g$group" [list A $full_read B $active Y $group_full] \
    [eco_location $copy_gate] pinned
  set targets [eco_instances_matching \
    "^u_storage\\.g_group\\\[$group\\\]\\.(g_lane\\\[\[0-7\]\\\]\\.u_bank\\.u_(even|odd)|g_copy\\\[1\\\]\\.u_row_store)\\.u_read_gate\\.u_cell\$" 17]
  foreach gate $targets {
    set name [eco_name $gate]
    set macro [eco_instance [string map {u_read_gate.u_cell u_macro} $name]]
    set enable [eco_enable_net $gate $macro]
    regexp {g_group\[(\d)\]\.(g_lane\[\d\]\.u_bank\.u_[a-z]+|g_copy\[1\])} $name -> group_index wrapper
    set label g$group_index[string map {g_lane _lane .u_bank.u_ _ g_copy _copy \[ {} \] {}} $wrapper]
    set widened [eco_net "eco_read_enable_$label"]
    set ren_in [lindex [eco_pin_names [list [$macro findITerm ren_in]]] 0]
    foreach load [eco_loads $enable] {
      set ends [list $load]
      if {[regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
        set ends [eco_tree_ends [eco_pin_net [$load getInst] Y]]
      }
      if {$variant eq "enable_only" && $ren_in in [eco_pin_names $ends]} continue
      $load disconnect
      $load connect $widened
    }
    set or [eco_gate OR2x2_ASAP7_75t_R "eco_read_enable_or_$label" [list A $enable B $group_full Y $widened] \
      [eco_location $gate] pinned]
    lappend wrappers $or $gate $macro $enable
  }
}
eco_check_wrappers $wrappers

# scan
# The flop joins the core-clock chain of the stripe that holds it, between
# the two neighbouring flops where the detour is least.
eco_place_new_cells
set chains [eco_trace_chains $SCAN_CHAIN_COUNT]
set chain [eco_stripe_chain $chains $control_flop $SCAN_CORE_CHAINS]
if {$variant eq "apb_chain"} {
  set chain [expr {$SCAN_CHAIN_COUNT - 1}]
}
eco_check_chain_clock [dict get $chains $chain] core_clk
eco_stitch $control_flop [dict get $chains $chain]
puts "full_read joins scan chain $chain"

# clock latency before routing
eco_legalize
estimate_parasitics -placement
eco_check_latency $control_flop 60

# repair of new and touched nets
# Every other cell and net of release 1.1 is held by dont_touch.
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
eco_hold_unchanged
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $HOLD_MARGIN
eco_release_unchanged
eco_legalize
eco_check_wrappers $wrappers
global_route -end_incremental
estimate_parasitics -global_routing
report_stage $results/eco_global

# routing of new and touched nets
eco_clear_touched_wires
detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
filler_placement -prefix ECO_FILL_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
eco_report_changes $results/eco_changes.rpt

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
