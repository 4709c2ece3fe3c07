# 1.2 GHz grade, functional mode: the 1.1 GHz constraints with core_clk at
# 833 ps and every core_clk port budget at the same share of the period
# (specification, section *The 1.2 GHz grade*)
# clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# test mode
# Sign-off holds scan_en low in this mode. The flow leaves it free, so that the
# shift paths and the registers behind the clock gates are timed and get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register file macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

source /opt/signoff/sdc.tcl

# fetch port
set core_outside [at_mean_arrival core_clk]
set fetch_inputs [get_ports fetch_* -filter "direction == input"]
set_input_delay {*}$core_outside -max 376 $fetch_inputs
set_input_delay {*}$core_outside -min 0 $fetch_inputs
set_output_delay {*}$core_outside -max 335 [get_ports fetch_ready*]
set_output_delay {*}$core_outside -min 0 [get_ports fetch_ready*]

# credit and flush ports
set return_inputs [get_ports {credit_* flush_*}]
set_input_delay {*}$core_outside -max 458 $return_inputs
set_input_delay {*}$core_outside -min 0 $return_inputs

# dispatch port
set_output_delay {*}$core_outside -max 335 [get_ports dispatch_*]
set_output_delay {*}$core_outside -min 0 [get_ports dispatch_*]

# scan ports
# Chains 0 to 14 shift on core_clk and chain 15 on apb_clk, so each scan port
# is timed against the clock of its own chain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 376 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 335 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$core_outside -max 376 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# apb port
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports apb_p* -filter "direction == input"]
set apb_outputs [get_ports apb_p* -filter "direction == output"]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_input_delay {*}$apb_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# resets
# The reset pins are asynchronous and reach only the first stage of their
# synchronizers. A bound of one core_clk period keeps the wire short, and the
# synchronizer makes a hold check meaningless.
# A zero input delay on the clock of each synchronizer gives the bound a start.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# apb crossing
# The request, the held address, write flag and write data go from apb_clk to
# core_clk. The request passes a two-flop synchronizer and the held words are read
# only after it, so they are bounded to one core_clk period and have no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The acknowledge and the core's internal reset pass two-flop synchronizers into
# apb_clk, and the held read data and error are read only after the acknowledge.
# The same bound of one core_clk period holds, without a hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
