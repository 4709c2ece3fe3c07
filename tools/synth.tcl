set top $::env(TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# The macros come last, because their Liberty is in ns and the first library sets the units.
read_liberty $lib_dir/fakeregfile_32x46.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# cells
# Plain flip-flops are limited to DFFHQNx1 to x3, which layout swaps for their SDFH
# scan twins. Scan flops come only from that swap.
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* SDF*
}
# Each constant output gets its own buffer, which the scan stitch later hands to
# the last flop of a chain.
set_port_buffer BUFx2_ASAP7_75t_R

# registers
# Registers keep their RTL names and polarity, and equal or constant ones stay,
# so that the layout's netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# threshold mix
# A higher price on leaky cells keeps SLVT to the latest paths.
set_layout_estimate -figures {leak_price 0.3}

# design
# READ_WIDTH sizes the rotators, cracking and crossbar; the RTL default is 8.
set parameters {}
if {[info exists ::env(READ_WIDTH)] && $::env(READ_WIDTH) ne ""} {
    lappend parameters -parameter READ_WIDTH=$::env(READ_WIDTH)
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages

# results
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_check_types > $out/electrical.rpt
report_self_check > $out/self_check.rpt

# threshold shares
set total 0
set macros 0
set vt_cells [dict create RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $ref -> suffix]} {
        incr macros
        continue
    }
    dict incr vt_cells [dict get {R RVT L LVT SL SLVT} $suffix]
    incr total
}
set report [open $out/vt.rpt w]
puts $report [format "%-6s %8s %7s" vt cells share]
dict for {vt count} $vt_cells {
    puts $report [format "%-6s %8d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-6s %8d" all $total]
puts $report [format "%-6s %8d" macros $macros]
close $report

# The specification allows SLVT on at most 35% of the cells.
set slvt_share [expr {100.0 * [dict get $vt_cells SLVT] / $total}]
if {$slvt_share > 35.0} {
    flow_warning [format "SLVT is %.1f%% of the cells, over the 35%% allowed" $slvt_share]
}

