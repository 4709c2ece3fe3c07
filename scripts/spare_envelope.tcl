set started [clock seconds]
set failures 0

# The table is printed in a few large writes, and a write that runs past the
# standard output's buffer has come out with repeated fragments.
fconfigure stdout -buffersize 1000000

# Any error below, such as a missing file, a class without a path or an edit
# that the timer refuses, ends the run as a failure.
if {[catch {

foreach name {CHECK_DEF CHECK_CORNER CHECK_MODE CHECK_SPEF PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner [string tolower $::env(CHECK_CORNER)]
set mode $::env(CHECK_MODE)
if {$corner ne "ss" || $mode ne "func"} {
  error "the envelope is timed in func mode at ss, not in $mode mode at $corner"
}
set spef $::env(CHECK_SPEF)
foreach file [list $::env(CHECK_DEF) $spef] {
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

# spare gates
# A NAND2 passes its A input with B on a tie-high cell of its own threshold,
# which a change by metal alone finds in the same cluster.
set spares {NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_SL INVx1_ASAP7_75t_L INVx2_ASAP7_75t_SL}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {25 * $dbu}]
foreach master [concat $spares [lmap master $spares {regsub {^[A-Z0-9]+x\d+} $master TIEHIx1}]] {
  if {[[ord::get_db] findMaster $master] eq "NULL" || [get_lib_cells -quiet */$master] eq ""} {
    error "no cell $master in the LEF and Liberty read"
  }
}

proc short_name {master} {
  regsub {_ASAP7_75t} $master {}
}

# place of a pin in database units
proc pin_place {pin} {
  if {[$pin is_top_level_port]} {
    set place [[$::block findBTerm [get_full_name $pin]] getFirstPinLocation]
  } else {
    set place [[sta::sta_to_db_pin $pin] getAvgXY]
  }
  if {![lindex $place 0]} {
    error "[get_full_name $pin] has no place"
  }
  lrange $place 1 2
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Origin of the spare whose output pin lies 25 um from the load, taken on
# that diamond where the input pin lies nearest to 25 um from the driver and
# the cell stays inside the core. On a stage longer than 50 um the input
# takes the rest of the distance, so the spare stands 25 um from the load and
# not halfway, as a repeater would.
proc spare_origin {driver load input output size} {
  set core [$::block getCoreArea]
  lassign $size width height
  set best {}
  for {set walk 0} {$walk < 4 * $::reach} {incr walk [expr {$::dbu / 100}]} {
    set along [expr {$walk % $::reach}]
    switch [expr {$walk / $::reach}] {
      0 {lassign [list $along [expr {$::reach - $along}]] u v}
      1 {lassign [list [expr {$::reach - $along}] [expr {-$along}]] u v}
      2 {lassign [list [expr {-$along}] [expr {$along - $::reach}]] u v}
      3 {lassign [list [expr {$along - $::reach}] $along] u v}
    }
    set x [expr {[lindex $load 0] + $u - [lindex $output 0]}]
    set y [expr {[lindex $load 1] + $v - [lindex $output 1]}]
    if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
      continue
    }
    set in [distance $driver [list [expr {$x + [lindex $input 0]}] [expr {$y + [lindex $input 1]}]]]
    set miss [expr {abs($in - $::reach)}]
    if {$best eq "" || $miss < $best} {
      set best $miss
      set origin [list $x $y]
    }
  }
  if {$best eq ""} {
    error "no place 25 um from the load inside the core"
  }
  return $origin
}

proc place_cell {inst x y} {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc db_term {pin} {
  if {[$pin is_top_level_port]} {
    return [$::block findBTerm [get_full_name $pin]]
  }
  sta::sta_to_db_pin $pin
}

# The load pin is cut from its net and fed by a new spare gate, whose input
# joins the net. The edit is made in the database, which the timer follows,
# and only the edited nets are estimated again.
proc insert_spare {master driver load} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] envelope_gate]
  set core [$::block getCoreArea]
  place_cell $inst [$core xMin] [$core yMin]
  set input [lmap a [lrange [[$inst findITerm A] getAvgXY] 1 2] b [list [$core xMin] [$core yMin]] {expr {$a - $b}}]
  set output [lmap a [lrange [[$inst findITerm Y] getAvgXY] 1 2] b [list [$core xMin] [$core yMin]] {expr {$a - $b}}]
  set size [list [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]
  lassign [spare_origin [pin_place $driver] [pin_place $load] $input $output $size] x y
  place_cell $inst $x $y

  set term [db_term $load]
  set net [$term getNet]
  $term disconnect
  set out [odb::dbNet_create $::block envelope_out]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $term connect $out
  if {[$inst findITerm B] ne "NULL"} {
    set tie [odb::dbInst_create $::block [[ord::get_db] findMaster [regsub {^[A-Z0-9]+x\d+} $master TIEHIx1]] envelope_tie]
    place_cell $tie [expr {min($x + [lindex $size 0], [$core xMax] - [[$tie getMaster] getWidth])}] $y
    set high [odb::dbNet_create $::block envelope_high]
    [$tie findITerm H] connect $high
    [$inst findITerm B] connect $high
  }
  foreach pin {A Y B} {
    if {[$inst findITerm $pin] ne "NULL"} {
      est::estimate_parasitic_net [get_nets -of_objects [get_pins envelope_gate/$pin]]
    }
  }

  set in [distance [pin_place $driver] [lrange [[$inst findITerm A] getAvgXY] 1 2]]
  set out [distance [lrange [[$inst findITerm Y] getAvgXY] 1 2] [pin_place $load]]
  list [expr {double($in) / $::dbu}] [expr {double($out) / $::dbu}]
}

proc remove_spare {driver load} {
  set term [db_term $load]
  set net [[[$::block findInst envelope_gate] findITerm A] getNet]
  $term disconnect
  foreach name {envelope_gate envelope_tie} {
    if {[set inst [$::block findInst $name]] ne "NULL"} {
      odb::dbInst_destroy $inst
    }
  }
  foreach name {envelope_out envelope_high} {
    if {[set spare_net [$::block findNet $name]] ne "NULL"} {
      odb::dbNet_destroy $spare_net
    }
  }
  $term connect $net
  est::estimate_parasitic_net [get_nets -of_objects [expr {[$driver is_top_level_port] ? $load : $driver}]]
}

# worst slack of the paths from a start to an end
proc path_slack {from to} {
  set ends [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no path from [get_full_name $from] to [get_full_name $to]"
  }
  lindex [lsort -real [lmap path_end $ends {get_property $path_end slack}]] 0
}

# worst path of each class on the extracted parasitics
# The stage into the endpoint is edited, so every path of the class into
# that endpoint takes the spare. The start and both pins of the stage are
# kept as objects, since path objects live only until the next search.
set results {}
foreach entry $classes {
  lassign $entry name setup_only options
  if {[catch {
    set arguments {}
    foreach {option selector} $options {
      lappend arguments $option [eval $selector]
    }
    set ends [find_timing_paths -path_delay max {*}$arguments -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      lappend results [dict create name $name state "no setup path"]
      incr failures
      continue
    }
    set worst [lindex [lsort -real -index 1 [lmap path_end $ends {list $path_end [get_property $path_end slack]}]] 0 0]
    set points [get_property $worst points]
    set start [get_property [lindex $points 0] pin]
    set load [get_property [lindex $points end] pin]
    set driver [get_property [lindex $points end-1] pin]
    set net [[db_term $load] getNet]
    if {[$driver is_top_level_port] && [$load is_top_level_port] || [[db_term $driver] getNet] ne $net} {
      error "the stage [get_full_name $driver] -> [get_full_name $load] is not one net between a cell and a port or another cell"
    }
    lappend results [dict create name $name state timed slack [get_property $worst slack] \
      from [expr {[$start is_top_level_port] ? $start : [$start instance]}] \
      driver $driver load $load net [$net getName]]
  } message] == 1} {
    lappend results [dict create name $name state "error: $message"]
    incr failures
  }
}

# cost of one spare on placement estimates
# Clock wires are estimated at M5's values, as in the other checks that run
# on estimates, because the tree is routed on M4 to M7.
source $SET_RC_TCL
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The first edit is also timed on an estimate of the whole design, and the
# run stops unless both give the same slack, because the others are timed
# on the edited nets' estimates alone.
set compared 0
set index 0
foreach result $results {
  if {[dict get $result state] ne "timed"} {
    incr index
    continue
  }
  if {[catch {
    set from [dict get $result from]
    set load [dict get $result load]
    set driver [dict get $result driver]
    set before [path_slack $from $load]
    dict set result estimated $before
    foreach master $spares {
      set wires [insert_spare $master $driver $load]
      set after [path_slack $from $load]
      if {!$compared} {
        estimate_parasitics -placement
        set whole [path_slack $from $load]
        if {abs($whole - $after) > 0.01} {
          error "the edit times at $after ps on the edited nets' estimates and at $whole ps on the whole design's"
        }
        set compared 1
      }
      remove_spare $driver $load
      set restored [path_slack $from $load]
      if {abs($restored - $before) > 0.01} {
        error "the slack came back as $restored ps, not $before ps, after $master was taken out"
      }
      set cost [expr {$before - $after}]
      dict set result $master [dict create after $after cost $cost \
        fits [expr {[dict get $result slack] - $cost >= 0}]]
      dict set result wires $wires
    }
  } message] == 1} {
    dict set result state "error: $message"
    incr failures
  }
  lset results $index $result
  incr index
}

# table
set heads [lmap master $spares {short_name $master}]
puts ""
puts "one spare gate on the stage into the worst endpoint of each class, func mode at ss (ps)"
puts "slack from $::env(CHECK_DEF) with parasitics from $spef, libraries $libraries"
puts "cost from placement estimates, input and output wires near 25 um each"
puts [format "%-26s %8s [join [lmap head $heads {format {%13s} $head}] { }]  %-11s  %s" class slack "wires (um)" "edited pin"]
foreach result $results {
  set name [dict get $result name]
  if {[dict get $result state] ne "timed"} {
    puts [format "%-26s %8s  %s" $name - [dict get $result state]]
    continue
  }
  set cells [lmap master $spares {
    set figures [dict get $result $master]
    format "%6.1f %-6s" [dict get $figures cost] [expr {[dict get $figures fits] ? "fits" : "no"}]
  }]
  puts [format "%-26s %8.1f [join $cells { }]  %-11s  %s" $name [dict get $result slack] \
    [format "%.1f/%.1f" {*}[dict get $result wires]] [get_full_name [dict get $result load]]]
}

puts ""
foreach result $results {
  if {[dict get $result state] ne "timed"} {
    continue
  }
  puts "== [dict get $result name]"
  puts "stage [get_full_name [dict get $result driver]] -> [get_full_name [dict get $result load]], net [dict get $result net]"
  set line [format "estimated slack %.1f before" [dict get $result estimated]]
  foreach master $spares {
    append line [format ", %.1f with %s" [dict get $result $master after] [short_name $master]]
  }
  puts $line
}

if {$report_file ne ""} {
  set out [open $report_file w]
  puts $out ".. Generated by scripts/spare_envelope.tcl and not edited by hand."
  puts $out ".. Layout $::env(CHECK_DEF), parasitics $spef."
  puts $out ""
  puts $out ".. list-table::"
  puts $out "   :header-rows: 1"
  puts $out ""
  puts $out "   * - Class"
  puts $out "     - Setup slack at SS (ps)"
  foreach master $spares {
    puts $out "     - [short_name $master] cost (ps), fits"
  }
  puts $out "     - Wires in, out (um)"
  puts $out "     - Edited pin"
  foreach result $results {
    puts $out "   * - [dict get $result name]"
    if {[dict get $result state] ne "timed"} {
      puts $out "     - [dict get $result state]"
      foreach master $spares {
        puts $out "     -"
      }
      puts $out "     -"
      puts $out "     -"
      continue
    }
    puts $out [format "     - %+.1f" [dict get $result slack]]
    foreach master $spares {
      set figures [dict get $result $master]
      puts $out [format "     - %.1f, %s" [dict get $figures cost] [expr {[dict get $figures fits] ? "fits" : "no"}]]
    }
    puts $out [format "     - %.1f, %.1f" {*}[dict get $result wires]]
    puts $out "     - ``[get_full_name [dict get $result load]]``"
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
