set failures 0
set latency_limit 380.0
set skew_limit 60.0

proc result {ok item text} {
  puts [format "%s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}

# Any error below, such as a missing file or a sink without a clock,
# ends the check as a failure.
if {[catch {

source [file join [file dirname [info script]] timing_session.tcl]

# sinks by class
# A sink is gated when a clock gate cell lies between it and the clock port,
# with only buffers and inverters on the way.
proc behind_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    set inputs [lmap term [$master getMTerms] {expr {[$term getIoType] eq "INPUT" ? $term : [continue]}}]
    if {[llength $inputs] != 1} {
      error "clock net [$net getName] is driven by [$master getName] [[$driver getInst] getName]"
    }
    set net [[[$driver getInst] getITerm [lindex $inputs 0]] getNet]
  }
  return 0
}

set classes [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] has [llength $clocks] clocks"
  }
  set clock [get_name $clocks]
  if {$clock eq "core_clk" && [string match spare_* [[$iterm getInst] getName]]} {
    set class "spare flops"
  } elseif {$clock eq "core_clk"} {
    set class [expr {[behind_gate $iterm] ? "flops gated" : "flops ungated"}]
  } else {
    set class "$clock flops"
  }
  dict lappend classes $class $pin
}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set cell [sta::find_instance [$inst getName]]
  foreach name {rclk wclk} {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
    if {[llength $pin] != 1 || [get_nets -quiet -of_objects $pin] eq ""} {
      error "[get_full_name $cell] has no net on $name"
    }
    set class [expr {[behind_gate [sta::sta_to_db_pin $pin]] ? "macro $name" : "macro $name ungated"}]
    dict lappend classes $class $pin
  }
}
if {$macros == 0} {
  error "the layout holds no macros"
}

# latency of the rising edge
# The late arrival is taken, with the constraints' derates, so that the
# limits are held against the slower side of every sink.
set where [dict create]
dict for {class pins} $classes {
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < 0 || $arrival > 1e6} {
      error "no rising clock edge reaches [get_full_name $pin]"
    }
    dict set where $pin $arrival
  }
}

proc spread {pins} {
  set times [lmap pin $pins {dict get $::where $pin}]
  list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]
}

proc extreme {pins side} {
  set ranked [lsort -real -index 1 [lmap pin $pins {list $pin [dict get $::where $pin]}]]
  get_full_name [lindex [expr {$side eq "late" ? [lindex $ranked end] : [lindex $ranked 0]}] 0]
}

proc members {classes names} {
  concat {*}[lmap name $names {expr {[dict exists $classes $name] ? [dict get $classes $name] : [continue]}}]
}

# table
set macro_classes {"macro rclk" "macro wclk" "macro rclk ungated" "macro wclk ungated"}
set gated_pins [members $classes {"flops gated" "macro rclk" "macro wclk"}]
set core_pins [members $classes [concat {"flops ungated" "flops gated" "spare flops"} $macro_classes]]
set other_clocks [lmap class [lsort [dict keys $classes]] {expr {[string match "*_clk flops" $class] ? $class : [continue]}}]
set rows {}
foreach class [concat {"flops ungated" "flops gated" "spare flops"} $macro_classes] {
  if {[dict exists $classes $class]} {
    lappend rows $class [dict get $classes $class]
  }
}
lappend rows "gated branches" $gated_pins "flops and macros" $core_pins
foreach class $other_clocks {
  lappend rows $class [dict get $classes $class]
}

puts "clock latency at $corner, parasitics $parasitics (ps)"
puts [format "%-22s %6s %8s %8s %8s" class sinks min mean max]
foreach {class pins} $rows {
  if {[llength $pins]} {
    puts [format "%-22s %6d %8.1f %8.1f %8.1f" $class [llength $pins] {*}[spread $pins]]
  }
}

# named sinks
# Each pattern in CHECK_NAMED_SINKS must match exactly one clock sink of the table.
if {[info exists ::env(CHECK_NAMED_SINKS)]} {
  foreach name $::env(CHECK_NAMED_SINKS) {
    set found {}
    dict for {class pins} $classes {
      foreach pin $pins {
        if {[string match $name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]} {
          lappend found $class $pin
        }
      }
    }
    if {[llength $found] != 2} {
      result 0 named "$name matches [expr {[llength $found] / 2}] clock sinks, not one"
      continue
    }
    lassign $found class pin
    set others [lsearch -all -inline -not -exact [dict get $classes $class] $pin]
    puts [format "named %s: %.1f ps (%s, rest of class %.1f to %.1f)" [get_full_name $pin] \
      [dict get $where $pin] $class {*}[lrange [spread $others] 0 0] [lindex [spread $others] 2]]
  }
}

# limits
set all_pins [dict keys $where]
set worst [lindex [spread $all_pins] 2]
result [expr {$worst <= $latency_limit}] latency_$corner \
  [format "worst %.1f ps at %s over %d sinks (limit %.0f)" $worst [extreme $all_pins late] \
    [llength $all_pins] $latency_limit]

set ungated [llength [members $classes {"macro rclk ungated" "macro wclk ungated"}]]
result [expr {$ungated == 0}] macro_gates_$corner \
  [format "%d of %d macro clock pins behind a clock gate" [expr {2 * $macros - $ungated}] [expr {2 * $macros}]]

lassign [spread $core_pins] low mean high
result [expr {$high - $low <= $skew_limit}] skew_core_$corner \
  [format "%.1f ps over %d flops and macro clock pins of core_clk, %s %.1f to %s %.1f (limit %.0f)" \
    [expr {$high - $low}] [llength $core_pins] [extreme $core_pins early] $low [extreme $core_pins late] $high \
    $skew_limit]

foreach class $other_clocks {
  set pins [dict get $classes $class]
  lassign [spread $pins] low mean high
  set clock [lindex $class 0]
  result [expr {$high - $low <= $skew_limit}] skew_[string map {_clk {}} $clock]_$corner \
    [format "%.1f ps over %d flops of %s (limit %.0f)" [expr {$high - $low}] [llength $pins] $clock $skew_limit]
}

} message]} {
  result 0 run "the check could not run to the end: $message"
}

puts [expr {$failures ? "FAIL" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
