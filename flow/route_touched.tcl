source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set started [clock milliseconds]

set def_in $::env(ROUTE_DEF_IN)
set def_out $::env(ROUTE_DEF_OUT)
set drc_report $::env(ROUTE_DRC)
set net_list $::env(ROUTE_NETS)
set work [file rootname $def_out]
set helper [file join [file dirname [info script]] route_touched.py]
set python python3
if {[info exists ::env(PYTHON_EXE)] && $::env(PYTHON_EXE) ne ""} {
  set python $::env(PYTHON_EXE)
}
set failed 0

proc read_layout {def} {
  global TECH_LEF SC_LEF ADDITIONAL_LEFS
  read_lef $TECH_LEF
  foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
  }
  read_def $def
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]

# Returns every shape of a wire, as {via VIA X Y} or {box LAYER X1 Y1 X2 Y2}.
# The path iterator leaves out the patches (RECT in DEF), so they are decoded
# apart, each as an offset from the point before it.
proc wire_shapes {wire} {
  global paths path path_shape decoder
  set result {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend result [list via $via {*}[$shape getViaXY]]
      } else {
        lappend result [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getPoint] x y
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
      lappend result [list box [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $result
}

proc run_helper {args} {
  global python helper failed
  set status [catch {exec $python $helper {*}$args 2>@1} output]
  regsub {\n?child process exited abnormally$} $output {} output
  puts $output
  if {$status} {
    if {![regexp -line {^FAIL } $output]} {
      puts "FAIL [lindex $args 0] did not run"
    }
    set failed 1
  }
  return [expr {!$status}]
}

proc count_violations {report} {
  global failed
  if {![file readable $report]} {
    puts "FAIL no violation report $report"
    set failed 1
    return -1
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

read_layout $def_in
set block [ord::get_db_block]

# touched nets
set touched {}
set stream [open $net_list]
foreach name [split [read $stream] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    puts "FAIL $name is no signal net of $def_in"
    exit 1
  }
  dict set touched $name 1
}
close $stream
if {![dict size $touched]} {
  puts "FAIL $net_list names no net"
  exit 1
}

# held nets as special wiring
# The router treats special wiring as fixed, so every other net is copied
# into it shape by shape, which keeps the geometry exact whatever the width or
# extension. Special wiring drops a non-default rule, so nets under one stay
# plain and are marked untouchable instead. The splice refuses them if the
# router moved them all the same.
set held 0
set ruled 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $touched [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  incr held
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setDoNotTouch 1
    incr ruled
    continue
  }
  $net setSpecial
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  foreach item [wire_shapes $wire] {
    odb::dbSBox_create $special_wire {*}[lrange $item 1 end] NONE
    incr boxes
  }
  odb::dbWire_destroy $wire
}
puts "held nets: $held, $ruled of them under a non-default rule, the others as $boxes special shapes"
puts "touched nets: [dict size $touched]"

# route
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment M2-M3 0.2
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.1
global_route
detailed_route -output_drc $drc_report -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
write_def ${work}_scratch.def

# splice
if {![run_helper splice --def-in $def_in --routed ${work}_scratch.def --nets $net_list --def-out $def_out]} {
  exit 1
}

# router violations
set violations [count_violations $drc_report]
if {$violations > 0} {
  puts "FAIL the router left $violations violations ($drc_report)"
  set failed 1
}

# written layout
# The output is read afresh, with the held nets as plain nets again, so the
# rule check and the shape checks see what a later stage will read.
ord::clear
read_layout $def_out
set block [ord::get_db_block]
drt::check_drc -output_file ${work}_check.rpt
set check_violations [count_violations ${work}_check.rpt]
if {$check_violations > 0} {
  puts "FAIL $check_violations violations in the written layout (${work}_check.rpt)"
  set failed 1
}

# shapes
# The touched nets are written with their pins, and nets under a non-default
# rule with their spacing, for the connection and spacing checks.
set stream [open ${work}_shapes.txt w]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched $name]} {
    puts $stream "net $name"
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        puts $stream "pin [$iterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          puts $stream "pin [$bterm getName] [[$box getTechLayer] getName]\
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  } elseif {[$net getNonDefaultRule] ne "NULL" && ![$net isSpecial]} {
    puts $stream "ruled $name"
    foreach layer_rule [[$net getNonDefaultRule] getLayerRules] {
      puts $stream "spacing [[$layer_rule getLayer] getName] [$layer_rule getSpacing]"
    }
  } else {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set index 0
  foreach item [wire_shapes $wire] {
    incr index
    if {[lindex $item 0] eq "box"} {
      lassign $item kind layer x1 y1 x2 y2
      puts $stream "shape $index [$layer getName] $x1 $y1 $x2 $y2"
      continue
    }
    lassign $item kind via x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        puts $stream "shape $index [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]\
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]"
      }
    }
  }
}
close $stream
run_helper shapes --shapes ${work}_shapes.txt --nets $net_list

# held nets
run_helper check --def-in $def_in --nets $net_list --def-out $def_out

puts [format "route_touched: %d nets, %d router violations, %d in the written layout, %.1f s" \
  [dict size $touched] $violations $check_violations [expr {([clock milliseconds] - $started) / 1000.0}]]
if {$failed} {
  exit 1
}
