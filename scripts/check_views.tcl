foreach name {CHECK_ROLE CHECK_MODE CHECK_CORNER CHECK_SDC CHECK_OUTPUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set role $::env(CHECK_ROLE)
set mode $::env(CHECK_MODE)
set corner [string tolower $::env(CHECK_CORNER)]
if {$role ni {block parent}} {
  error "CHECK_ROLE must be block or parent, not $role"
}
if {$corner ni {ss tt ff}} {
  error "CHECK_CORNER must be ss, tt or ff, not $corner"
}
set inputs [dict get {block {CHECK_DEF CHECK_SPEF} parent {CHECK_LEF CHECK_LIBERTY CHECK_NETLIST CHECK_LATENCY}} $role]
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name does not name a readable file"
  }
}
if {![file readable $::env(CHECK_SDC)]} {
  error "$::env(CHECK_SDC) cannot be read"
}
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

# one corner
suppress_message STA 1212
suppress_message ORD 2056
set corner_tag [dict get {ss _SS_ tt _TT_ ff _FF_} $corner]
read_lef $TECH_LEF
foreach lef $SC_LEF {
  read_lef $lef
}
if {$role eq "block"} {
  foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
  }
} else {
  read_lef $::env(CHECK_LEF)
}
foreach lib $LIB_SLOW {
  read_liberty [string map [list _SS_ $corner_tag] $lib]
}

# design
if {$role eq "block"} {
  read_def $::env(CHECK_DEF)
  read_spef $::env(CHECK_SPEF)
} else {
  read_liberty $::env(CHECK_LIBERTY)
  read_verilog $::env(CHECK_NETLIST)
  link_design [file rootname [file tail $::env(CHECK_NETLIST)]]
}

# port budgets
# The budgets count from a register near the mean clock arrival (the
# reference pin). The block records that register's arrival at each clock.
# The parent has no registers, so each budget gets the recorded arrival added
# instead, early for -min and late for -max, as the timer takes it in the block.
set references {}
set offsets 0
if {$role eq "parent"} {
  set file [open $::env(CHECK_LATENCY)]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "latency"} {
      dict set latencies [lindex $line 1] [lrange $line 2 3]
    }
  }
  close $file
  if {![info exists latencies]} {
    error "$::env(CHECK_LATENCY) holds no clock latency"
  }
}

foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} {
      return [sdc_COMMAND {*}$args]
    }
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    set pin [lindex $args [expr {$at + 1}]]
    if {$::role eq "block"} {
      dict set ::references $clock $pin
      return [sdc_COMMAND {*}$args]
    }
    lassign [dict get $::latencies $clock] early late
    set side [lsearch -regexp -inline $args {^-(min|max)$}]
    if {$side eq ""} {
      error "COMMAND against the mean arrival without -min or -max"
    }
    set latency [expr {$side eq "-min" ? $early : $late}]
    set args [lreplace $args $at [expr {$at + 1}]]
    set at [expr {[lsearch -exact $args $side] + 1}]
    set delay [lindex $args $at]
    set delay [expr {"COMMAND" eq "set_input_delay" ? $delay + $latency : $delay - $latency}]
    incr ::offsets
    sdc_COMMAND {*}[lreplace $args $at $at $delay]
  }]
}

set ::clock_tree_built 1
if {$role eq "block"} {
  read_sdc $::env(CHECK_SDC)
} else {
  # The signoff helper measures the registers of the design, of which the
  # parent has none. It is left out, and the reference pin only marks the
  # budgets that count from the mean arrival.
  set file [open $::env(CHECK_SDC)]
  set kept {}
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
      lappend kept $line
    }
  }
  close $file
  proc at_mean_arrival {clock} {
    list -clock $clock -reference_pin mean
  }
  set sdc_copy $::env(CHECK_OUTPUT).sdc
  set file [open $sdc_copy w]
  puts $file [join $kept \n]
  close $file
  read_sdc $sdc_copy
  if {$offsets == 0} {
    error "no port budget of $::env(CHECK_SDC) counts from the mean arrival"
  }
  set_propagated_clock [all_clocks]
}
# The views of the functional mode are written with scan_en held low.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# clock gates in shift
# The timer passes no rising edge through a clock gate whose test enable is
# held at 1, which leaves every register behind a gate untimed in the block
# but not in the model. The constant is moved from scan_en to the scan flops'
# enables, so that the gates pass the clock as they do in shift.
if {$role eq "block" && $mode eq "shift"} {
  set gates [get_cells -filter "ref_name =~ ICG*" *]
  set flop_enables [get_pins -of_objects [get_cells -filter "ref_name !~ ICG*" *] -filter "lib_pin_name == SE"]
  if {![llength $gates] || ![llength $flop_enables]} {
    error "no clock gate or no scan flop was found"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $flop_enables
}

# reference arrivals
set lines {}
if {$role eq "block"} {
  if {![dict size $references]} {
    error "no port budget of $::env(CHECK_SDC) counts from the mean arrival"
  }
  dict for {clock pin} $references {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin]"
    }
    lappend lines "latency $clock $early $late [get_full_name $pin]"
  }
}

# slack of every port
# The slack of a port pin is that of its worst path, which ends at a setup or
# hold check behind an input and is a clock-to-output path at an output. An
# input without a timed load (under case analysis or unread) reads there as
# minus its arrival or as 0, so such a slack is looked up again by its paths.
proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  format %.2f $value
}

proc path_slack {port side} {
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set slacks [lmap path [find_timing_paths $option $port -path_delay $side -group_path_count 1 \
    -endpoint_path_count 1] {get_property $path slack}]
  if {![llength $slacks]} {
    return none
  }
  slack_text [tcl::mathfunc::min {*}$slacks]
}

foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction in {power ground}} {
    continue
  }
  set setup [slack_text [get_property $port slack_max]]
  set hold [slack_text [get_property $port slack_min]]
  if {$setup ne "none" && $setup <= 0} {
    set setup [path_slack $port max]
    set hold [path_slack $port min]
  }
  lappend lines "port [get_full_name $port] $direction $setup $hold"
}

set file [open $::env(CHECK_OUTPUT).new w]
puts $file [join $lines \n]
close $file
file rename -force $::env(CHECK_OUTPUT).new $::env(CHECK_OUTPUT)
puts "wrote $::env(CHECK_OUTPUT)"
