foreach name {CHECK_DEF CHECK_CORNER CHECK_MODE CHECK_SPEF PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner [string tolower $::env(CHECK_CORNER)]
if {$corner ni {ss ff}} {
  error "CHECK_CORNER must be ss or ff, not $corner"
}
set mode $::env(CHECK_MODE)
if {$mode ni {func shift}} {
  error "CHECK_MODE must be func or shift, not $mode"
}
set spef $::env(CHECK_SPEF)
foreach file [list $::env(CHECK_DEF) $spef] {
  if {![file readable $file]} {
    error "$file cannot be read"
  }
}
set report_dir ""
if {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne ""} {
  set report_dir $::env(REPORT_DIR)
  file mkdir $report_dir
}
set root [file normalize [file join [file dirname [info script]] ..]]

# The summary and reports are printed in a few large writes, and a write that
# runs past the standard output's buffer came out with repeated fragments.
fconfigure stdout -buffersize 1000000

source $root/flow/settings.tcl

# setup at the slow corner, hold at the fast one
set side [expr {$corner eq "ss" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]

source $root/scripts/path_session.tcl

# classes and their endpoint selectors
source $root/scripts/path_classes.tcl

# path figures
# Increments into a cell output count as cell delay, those into a cell input
# or an output port as wire. The launch step (clock to Q, or clock to read
# data) is read off the path report, because a crossing bound ignores the
# clock latency and the arrival at the clock pin then differs from the tree's.
# A port start counts as outside, since the input delay and the driving cell
# stand for the parent.
proc is_macro {pin} {
  [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

proc report_line {text pin} {
  foreach line [split $text \n] {
    if {[regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> delay time name] && $name eq $pin} {
      return $delay
    }
  }
  error "the path report has no line for $pin"
}

proc measure {path_end} {
  set points [get_property $path_end points]
  set start [get_property [lindex $points 0] pin]
  set figures [dict create levels 0 cell 0.0 wire 0.0 macro 0.0 launch none]
  if {![$start is_top_level_port]} {
    dict set figures launch [expr {[is_macro $start] ? "macro" : "cell"}]
  }
  set previous [get_property [lindex $points 0] arrival]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] eq "input"} {
      dict set figures wire [expr {[dict get $figures wire] + $step}]
    } elseif {[is_macro $pin]} {
      dict set figures macro [expr {[dict get $figures macro] + $step}]
    } else {
      dict set figures cell [expr {[dict get $figures cell] + $step}]
      dict incr figures levels
    }
  }
  set end [get_property $path_end endpoint]
  if {![$end is_top_level_port] && [is_macro $end]} {
    dict set figures macro [expr {[dict get $figures macro] + [sta::time_sta_ui [$path_end margin]]}]
  }
  dict set figures slack [get_property $path_end slack]
  dict set figures start [get_full_name $start]
  dict set figures end [get_full_name $end]
  return $figures
}

# A path whose macro arcs make a quarter of its delay is limited by them,
# because they rest on the macros' typical-only model. Otherwise the larger
# of cells and wire limits it.
proc limit {figures} {
  set cell [dict get $figures cell]
  set wire [dict get $figures wire]
  set macro [dict get $figures macro]
  if {$macro >= 0.25 * ($cell + $wire + $macro)} {
    return macro
  }
  expr {$wire > $cell ? "wire" : "cells"}
}

proc short_report {text} {
  set kept {}
  set closing 0
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^(Path Group|Path Type):} $line]} {
      continue
    }
    if {[string match ---* $line]} {
      incr closing
    }
    if {$closing > 1 && ![string match *slack* $line]} {
      continue
    }
    lappend kept $line
  }
  join $kept \n
}

proc file_name {name} {
  string trim [regsub -all {[^a-z0-9]+} [string tolower $name] _] _
}

set failures 0
set rows {}
set reports {}

foreach entry $classes {
  lassign $entry name setup_only options
  if {[catch {
    set arguments {}
    foreach {option selector} $options {
      lappend arguments $option [eval $selector]
    }
    set ends [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends] && $setup_only && $side eq "min"} {
      lappend rows [list $name {}]
      continue
    }
    if {![llength $ends]} {
      error "no constrained path"
    }
    set worst [lindex [lsort -real -index 1 [lmap path_end $ends {list $path_end [get_property $path_end slack]}]] 0 0]
    set start_pin [get_property $worst startpoint]
    set to [get_property $worst endpoint]
    set figures [measure $worst]

    # the worst path once more, from its own start to its own end
    # Path objects live only until the next search, so none is read below.
    set from [expr {[$start_pin is_top_level_port] ? $start_pin : [$start_pin instance]}]
    sta::redirect_string_begin
    report_checks -path_delay $side -from $from -to $to -format full -fields {slew cap input_pins fanout} -digits 1
    set text [sta::redirect_string_end]
    if {![regexp {(-?[\d.]+)\s+slack} $text -> shown] || abs($shown - [dict get $figures slack]) > 0.1} {
      error "the path report of [dict get $figures start] to [dict get $figures end] shows another path"
    }
    set launch [dict get $figures launch]
    if {$launch ne "none"} {
      dict set figures $launch [expr {[dict get $figures $launch] + [report_line $text [dict get $figures start]]}]
    }

    lappend rows [list $name $figures]
    lappend reports $name [short_report $text]

    if {$report_dir ne ""} {
      set file $report_dir/${mode}_${corner}_[file_name $name].rpt
      set out [open $file w]
      puts $out "$name, $mode mode, $check at $corner, parasitics from $spef, libraries $libraries"
      close $out
      report_checks -path_delay $side {*}$arguments -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap input_pins nets fanout} -digits 2 >> $file
    }
  } message] == 1} {
    puts "FAIL $name: $message"
    incr failures
  }
}

# summary
puts ""
puts "worst $check paths, $mode mode at $corner, parasitics from $spef, libraries $libraries (ps)"
puts [format "%-26s %8s %6s %7s %7s %7s %6s  %s" class slack levels cells wire macro limit "start -> end"]
foreach row $rows {
  lassign $row name figures
  if {![dict size $figures]} {
    puts [format "%-26s %8s  no $check check by constraint" $name -]
    continue
  }
  puts [format "%-26s %8.1f %6d %7.1f %7.1f %7.1f %6s  %s -> %s" $name \
    [dict get $figures slack] [dict get $figures levels] [dict get $figures cell] \
    [dict get $figures wire] [dict get $figures macro] [limit $figures] \
    [dict get $figures start] [dict get $figures end]]
}

foreach {name text} $reports {
  puts ""
  puts "== $name"
  puts $text
}

puts ""
puts [expr {$failures ? "FAIL" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
