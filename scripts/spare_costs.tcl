set started [clock seconds]
set failures 0

# The table is printed in a few large writes, and a write that runs past the
# standard output's buffer has come out with repeated fragments.
fconfigure stdout -buffersize 1000000

# Any error below, such as a missing file, a taken spare without a path or an
# envelope table that cannot be read, ends the run as a failure.
if {[catch {

foreach name {CHECK_DEF CHECK_CORNER CHECK_MODE CHECK_SPEF PLATFORM_DIR SPARE_USED ENVELOPE_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner [string tolower $::env(CHECK_CORNER)]
set mode $::env(CHECK_MODE)
if {$corner ne "ss" || $mode ne "func"} {
  error "the costs are timed in func mode at ss, not in $mode mode at $corner"
}
set spef $::env(CHECK_SPEF)
set used_file $::env(SPARE_USED)
set envelope_file $::env(ENVELOPE_TABLE)
foreach file [list $::env(CHECK_DEF) $spef $used_file $envelope_file] {
  if {![file readable $file]} {
    error "$file cannot be read"
  }
}
set report_file ""
if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
  set report_file $::env(REPORT_FILE)
}
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

source $root/scripts/path_session.tcl

source $root/scripts/path_classes.tcl

# envelope figures
# The table is the list-table that the envelope script writes, one row per
# class, with a cost column for each spare gate that it tried.
set rows {}
set in [open $envelope_file]
foreach line [split [read $in] \n] {
  if {[regexp {^   \* - (.*)$} $line -> text]} {
    lappend rows [list $text]
  } elseif {[regexp {^     - ?(.*)$} $line -> text]} {
    if {![llength $rows]} {
      error "$envelope_file has a cell before its first row"
    }
    lset rows end [concat [lindex $rows end] [list $text]]
  }
}
close $in
set heads [lindex $rows 0]
if {[lindex $heads 0] ne "Class" || [llength $rows] < 2} {
  error "$envelope_file holds no envelope table"
}
set envelope_cells {}
foreach head $heads {
  if {[regexp {^(\S+) cost \(ps\), fits$} $head -> cell]} {
    lappend envelope_cells $cell
  }
}
if {![llength $envelope_cells]} {
  error "$envelope_file has no cost column"
}
set envelope [dict create]
foreach row [lrange $rows 1 end] {
  if {[llength $row] != [llength $heads]} {
    error "the row [lindex $row 0] of $envelope_file has [llength $row] cells, not [llength $heads]"
  }
  set figures [dict create]
  foreach head $heads value $row {
    if {[regexp {^(\S+) cost \(ps\), fits$} $head -> cell]} {
      if {[regexp {^(-?[\d.]+), (fits|no)$} $value -> cost]} {
        dict set figures $cell $cost
      }
    }
  }
  dict set envelope [lindex $row 0] $figures
}

# taken gates
set taken {}
set in [open $used_file]
set lines [lmap line [split [read $in] \n] {expr {[regexp {^\s*(#|$)} $line] ? [continue] : $line}}]
close $in
if {[lindex $lines 0] ne "instance,cell,use"} {
  error "$used_file does not start with the columns instance,cell,use"
}
foreach line [lrange $lines 1 end] {
  set fields [split $line ,]
  if {[llength $fields] != 3} {
    error "$used_file has a line that is not an instance, a cell and a use: $line"
  }
  lassign $fields name master use
  set cell [get_cells -quiet $name]
  if {$cell eq "" || [get_property $cell ref_name] ne $master} {
    error "$name is no $master of the layout"
  }
  if {![string match SDFH* $master]} {
    lappend taken [list $name $master $use]
  }
}
if {![llength $taken]} {
  error "$used_file lists no taken gate"
}

# class members
# Each class is kept as the names that its options select, so that a path
# can be placed without a search per class.
proc object_key {object} {
  set type [sta::object_type $object]
  if {$type eq "Clock"} {
    return "clock [get_name $object]"
  }
  return "[string tolower $type] [get_full_name $object]"
}

# A pin of the path is also its port or its instance, as the selectors give
# ports for the block's pins and cells for the flops.
proc pin_keys {pin} {
  set keys [list [object_key $pin]]
  if {[$pin is_top_level_port]} {
    lappend keys "port [get_full_name $pin]"
  } else {
    lappend keys [object_key [$pin instance]]
  }
  return $keys
}

set members {}
foreach entry $classes {
  lassign $entry name setup_only options
  set sets [dict create]
  foreach {option selector} $options {
    set keys [dict create]
    foreach object [eval $selector] {
      dict set keys [object_key $object] 1
    }
    dict set sets $option $keys
  }
  lappend members [list $name $sets]
}

proc matches {keys candidates} {
  foreach key $candidates {
    if {[dict exists $keys $key]} {
      return 1
    }
  }
  return 0
}

# The class of a path is the first that holds its start, its end and the
# points it passes through, taking first the classes bounded at the end. A
# path that only its end places in a class is marked so.
proc path_class {start_keys end_keys through_keys} {
  set whole {}
  set ending ""
  foreach entry $::members {
    lassign $entry name sets
    set fits 1
    foreach {option keys} $sets {
      switch -- $option {
        -from {set candidates $start_keys}
        -to {set candidates $end_keys}
        -through {set candidates $through_keys}
        default {error "the class $name has the option $option"}
      }
      if {![matches $keys $candidates]} {
        set fits 0
      }
    }
    if {$fits} {
      lappend whole [list $name [dict exists $sets -to]]
    }
    if {$ending eq "" && [dict exists $sets -to] && [matches [dict get $sets -to] $end_keys]} {
      set ending $name
    }
  }
  foreach entry $whole {
    if {[lindex $entry 1]} {
      return [list [lindex $entry 0] whole]
    }
  }
  if {[llength $whole]} {
    return [list [lindex $whole 0 0] whole]
  }
  if {$ending ne ""} {
    return [list $ending end]
  }
  return {}
}

proc pin_place {pin} {
  if {[$pin is_top_level_port]} {
    set place [[[ord::get_db_block] findBTerm [get_full_name $pin]] getFirstPinLocation]
  } else {
    set place [[sta::sta_to_db_pin $pin] getAvgXY]
  }
  if {![lindex $place 0]} {
    error "[get_full_name $pin] has no place"
  }
  lrange $place 1 2
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc wire_length {from to} {
  lassign [pin_place $from] x0 y0
  lassign [pin_place $to] x1 y1
  expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}
}

# The envelope cell of a taken gate is the inverter for buffers and
# inverters and the NAND2 for every other gate, of its own threshold.
proc envelope_cell {master} {
  set family [expr {[regexp {^(INV|BUF)} $master] ? "INV" : "NAND2"}]
  expr {[string match *_SL $master] ? "${family}x2_SL" : "${family}x1_L"}
}

# worst path through each taken gate
set results {}
foreach entry $taken {
  lassign $entry name master use
  set result [dict create name $name master $master use $use state timed]
  if {[catch {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    if {[llength $output] != 1} {
      error "$name has [llength $output] outputs"
    }
    set ends [find_timing_paths -path_delay max -through $output -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      error "no constrained path through [get_full_name $output]"
    }
    set worst [lindex [lsort -real -index 1 [lmap path_end $ends {list $path_end [get_property $path_end slack]}]] 0 0]
    set points [get_property $worst points]
    set pins [lmap point $points {get_property $point pin}]
    set arrivals [lmap point $points {get_property $point arrival}]
    set names [lmap pin $pins {get_full_name $pin}]
    set at [lsearch -exact $names [get_full_name $output]]
    if {$at < 2 || $at == [llength $pins] - 1} {
      error "the worst path does not pass from a driver through $name to a load"
    }
    set input [lindex $pins $at-1]
    set driver [lindex $pins $at-2]
    set load [lindex $pins $at+1]
    if {[$input is_top_level_port] || [get_full_name [$input instance]] ne $name} {
      error "the worst path enters [get_full_name $output] from [get_full_name $input]"
    }
    dict set result slack [get_property $worst slack]
    dict set result input [get_property $input lib_pin_name]
    dict set result arc [expr {[lindex $arrivals $at] - [lindex $arrivals $at-1]}]
    dict set result stage [expr {[lindex $arrivals $at+1] - [lindex $arrivals $at-2]}]
    dict set result wires [list [wire_length $driver $input] [wire_length $output $load]]

    set start_keys [pin_keys [lindex $pins 0]]
    set clock [get_property $worst startpoint_clock]
    if {$clock ne "" && $clock ne "NULL"} {
      lappend start_keys [object_key $clock]
    }
    set end_keys [pin_keys [lindex $pins end]]
    set clock [get_property $worst endpoint_clock]
    if {$clock ne "" && $clock ne "NULL"} {
      lappend end_keys [object_key $clock]
    }
    set through_keys [concat {*}[lmap pin $pins {pin_keys $pin}]]

    set class [path_class $start_keys $end_keys $through_keys]
    dict set result class [expr {[llength $class] ? [lindex $class 0] : ""}]
    dict set result by [expr {[llength $class] ? [lindex $class 1] : ""}]
    set cell [envelope_cell $master]
    dict set result cell $cell
    if {[llength $class] && [dict exists $envelope [lindex $class 0] $cell]} {
      dict set result cost [dict get $envelope [lindex $class 0] $cell]
    } elseif {[llength $class]} {
      error "the envelope has no $cell cost for the class [lindex $class 0]"
    }
  } message] == 1} {
    dict set result state "error: $message"
    incr failures
  }
  lappend results $result
}

# table
proc short_name {master} {
  regsub {_ASAP7_75t} $master {}
}

proc class_text {result} {
  if {[dict get $result class] eq ""} {
    return "none"
  }
  expr {[dict get $result by] eq "end" ? "[dict get $result class] (by its end)" : [dict get $result class]}
}

proc within {result} {
  if {![dict exists $result cost]} {
    return "-"
  }
  expr {[dict get $result stage] <= [dict get $result cost] ? "yes" : "no"}
}

puts ""
puts "worst setup path through each taken gate, func mode at ss (ps)"
puts "layout $::env(CHECK_DEF) with parasitics from $spef, libraries $libraries"
puts "stage is the driver's output to the gate's load, against the envelope's cost of its class"
puts [format "%-20s %-12s %-20s %8s %-3s %6s %6s %-11s %-11s %8s %6s  %s" spare cell use slack in arc stage \
  "wires (um)" envelope cost within class]
set counts [dict create yes 0 no 0 - 0]
foreach result $results {
  if {[dict get $result state] ne "timed"} {
    puts [format "%-20s %-12s %-20s %8s  %s" [dict get $result name] [short_name [dict get $result master]] \
      [dict get $result use] - [dict get $result state]]
    continue
  }
  dict incr counts [within $result]
  puts [format "%-20s %-12s %-20s %8.1f %-3s %6.1f %6.1f %-11s %-11s %8s %6s  %s" [dict get $result name] \
    [short_name [dict get $result master]] [dict get $result use] [dict get $result slack] [dict get $result input] \
    [dict get $result arc] [dict get $result stage] [format "%.1f/%.1f" {*}[dict get $result wires]] \
    [dict get $result cell] [expr {[dict exists $result cost] ? [dict get $result cost] : "-"}] \
    [within $result] [class_text $result]]
}
puts ""
puts "[llength $results] taken gates: [dict get $counts yes] within the envelope's cost of their class,\
  [dict get $counts no] above it, [dict get $counts -] in no class of the envelope"

if {$report_file ne ""} {
  set out [open $report_file w]
  puts $out ".. Generated by scripts/spare_costs.tcl and not edited by hand."
  puts $out ".. Layout $::env(CHECK_DEF), parasitics $spef, taken spares $used_file, envelope $envelope_file."
  puts $out ""
  puts $out "Each taken gate is timed on the worst setup path through its output in func mode at SS. The arc"
  puts $out "runs from the input that the path enters to the output. The stage runs from the output of the"
  puts $out "driver before the gate to the load after it, so it holds the gate and both wires, whose"
  puts $out "lengths are taken pin to pin. The envelope cost is the one of the class of the path, for the"
  puts $out "inverter of the gate's threshold where the gate is a buffer or an inverter and for the NAND2"
  puts $out "otherwise. A stage that is no longer than that cost is within the envelope."
  puts $out ""
  puts $out ".. list-table::"
  puts $out "   :header-rows: 1"
  puts $out ""
  foreach head {Spare Cell Use "Slack at SS (ps)" "Arc (ps)" "Stage (ps)" "Wires in, out (um)"
    "Envelope cell" "Envelope cost (ps)" "Within" "Class"} {
    puts $out [expr {$head eq "Spare" ? "   * - $head" : "     - $head"}]
  }
  foreach result $results {
    puts $out "   * - ``[dict get $result name]``"
    puts $out "     - [short_name [dict get $result master]]"
    puts $out "     - [dict get $result use]"
    if {[dict get $result state] ne "timed"} {
      puts $out "     - [dict get $result state]"
      for {set column 0} {$column < 7} {incr column} {
        puts $out "     -"
      }
      continue
    }
    puts $out [format "     - %+.1f" [dict get $result slack]]
    puts $out [format "     - %.1f (%s)" [dict get $result arc] [dict get $result input]]
    puts $out [format "     - %.1f" [dict get $result stage]]
    puts $out [format "     - %.1f, %.1f" {*}[dict get $result wires]]
    puts $out "     - [dict get $result cell]"
    puts $out "     - [expr {[dict exists $result cost] ? [dict get $result cost] : {-}}]"
    puts $out "     - [within $result]"
    puts $out "     - [class_text $result]"
  }
  close $out
}

} message] == 1} {
  puts "FAIL: $message"
  incr failures
}

puts ""
puts "runtime [expr {[clock seconds] - $started}] s"
puts [expr {$failures ? "FAIL" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
