# 1.2 GHz grade, scan shift mode: the ports keep the budgets of the 1.1 GHz
# grade against the 10 ns shift clock, and the reset and crossing bounds follow
# the grade's core period (specification, section *The 1.2 GHz grade*)
# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# test mode
# Every flip-flop takes its scan input and every clock gate is open while scan_en is high.
set_case_analysis 1 [get_ports scan_en]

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

# scan ports
# The tester drives scan_in and strobes scan_out with 3 ns of the 10 ns cycle
# outside. Chain 15 shifts on apb_clk, the others on core_clk.
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 3000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 3000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# functional ports
# They keep their functional budgets, which every register input still checks
# beside its scan input.
set fetch_inputs [get_ports fetch_* -filter "direction == input"]
set_input_delay {*}$core_outside -max 410 $fetch_inputs
set_input_delay {*}$core_outside -min 0 $fetch_inputs
set_output_delay {*}$core_outside -max 365 [get_ports fetch_ready*]
set_output_delay {*}$core_outside -min 0 [get_ports fetch_ready*]
set return_inputs [get_ports {credit_* flush_*}]
set_input_delay {*}$core_outside -max 500 $return_inputs
set_input_delay {*}$core_outside -min 0 $return_inputs
set_output_delay {*}$core_outside -max 365 [get_ports dispatch_*]
set_output_delay {*}$core_outside -min 0 [get_ports dispatch_*]
set apb_inputs [get_ports apb_p* -filter "direction == input"]
set apb_outputs [get_ports apb_p* -filter "direction == output"]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# resets
# The reset pins are asynchronous and reach only the first stage of their
# synchronizers. They keep the functional bound of 833 ps and no hold check.
# A zero input delay on the clock of each synchronizer gives the bound a start.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# apb crossing
# No chain crosses between the clocks, and the functional crossings keep their
# synchronizers in shift. They keep the functional bound and no hold check, because
# the two trees are not balanced against each other.
set_max_delay 833 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
