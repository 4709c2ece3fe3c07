# queries, edits and placement for a functional change on a routed database
# Old cells keep their places. A new cell takes the sites of fill cells next
# to its loads, and only the gaps that it leaves are filled again.

namespace eval eco {
  variable start_insts {}
  variable start_places {}
  variable start_nets {}
  variable start_flags {}
  variable fill {}
  variable row_orient {}
  variable new_cells {}
  variable targets {}
  variable pinned {}
  variable sites {}
  variable removed_fill 0
}

proc eco_fail {text} {
  error "eco: $text"
}

proc eco_name {object} {
  string map {\\ {}} [$object getName]
}

# start state
proc eco_record_start {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set eco::start_insts $inst 1
    dict set eco::start_places [eco_name $inst] [list {*}[$inst getLocation] [$inst getOrient]]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lassign [$inst getLocation] x y
      dict lappend eco::fill $y [list $x [[$inst getMaster] getWidth] $inst]
    }
  }
  dict for {y cells} $eco::fill {
    dict set eco::fill $y [lsort -integer -index 0 $cells]
  }
  foreach net [$block getNets] {
    dict set eco::start_nets $net 1
  }
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set eco::row_orient $y [$row getOrient]
  }
}

proc eco_is_new {inst} {
  expr {![dict exists $eco::start_insts $inst]}
}

# queries by release 1.1's names
proc eco_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

proc eco_instances_matching {expression count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $expression [eco_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    eco_fail "[llength $found] instances match $expression, not $count"
  }
  return $found
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "[eco_name $inst]/$pin is not connected"
  }
  $iterm getNet
}

proc eco_driver {net} {
  set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
  if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
    eco_fail "net [eco_name $net] has [llength $drivers] drivers"
  }
  lindex $drivers 0
}

proc eco_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc eco_pin_names {iterms} {
  lsort [lmap iterm $iterms { format %s/%s [eco_name [$iterm getInst]] [[$iterm getMTerm] getName] }]
}

proc eco_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [eco_location $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc eco_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A register output and its copies behind buffers and inverters of release
# 1.1, each with its polarity. The copy of the wanted polarity whose driver
# lies nearest the point is taken, or NULL when there is none.
proc eco_copy {flop pin inverted point} {
  set queue [list [list [eco_pin_net $flop $pin] [expr {$pin eq "QN"}]]]
  set best NULL
  set best_distance {}
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net polarity
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {$polarity == $inverted} {
      set distance [eco_distance [eco_location [[eco_driver $net] getInst]] $point]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach load [eco_loads $net] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[eco_is_new $inst] || ![regexp {^(BUF|INV|HB)} $master]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend queue [list [$output getNet] [expr {[string match INV* $master] ? !$polarity : $polarity}]]
    }
  }
  if {$best ne "NULL"} {
    puts [format "  %-40s %s %s" [eco_name $flop]/$pin [expr {$inverted ? "inverted" : "true"}] [eco_name $best]]
  }
  return $best
}

# edits
proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    eco_fail "net $name exists already"
  }
  odb::dbNet_create $block $name
}

proc eco_gate {master_name name pins target {placing float}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no cell $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    eco_fail "instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      eco_fail "$master_name has no pin $pin"
    }
    $iterm connect $net
  }
  lappend eco::new_cells $inst
  dict set eco::targets $inst $target
  if {$placing eq "pinned"} {
    dict set eco::pinned $inst 1
  }
  return $inst
}

# A two-input gate in front of a pin: input A takes the pin's old net and B
# the given one, and the pin moves to the gate's output.
proc eco_insert_before {inst pin master name pin_a pin_b net_b output} {
  set iterm [$inst findITerm $pin]
  set old [eco_pin_net $inst $pin]
  $iterm disconnect
  $iterm connect $output
  eco_gate $master $name [list $pin_a $old $pin_b $net_b Y $output] [eco_location $inst]
}

# pins at the ends of a net's buffer tree
proc eco_tree_ends {net} {
  set ends {}
  foreach iterm [eco_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend ends {*}[eco_tree_ends [eco_pin_net $inst Y]]
    } else {
      lappend ends $iterm
    }
  }
  return $ends
}

proc eco_tree_root {net} {
  while {1} {
    set inst [[eco_driver $net] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [eco_pin_net $inst A]
  }
}

# A wrapper's read enable is the net whose buffer tree ends exactly at its
# clock gate's ENA and its macro's ren_in.
proc eco_enable_net {gate macro} {
  set expected [eco_pin_names [list [$gate findITerm ENA] [$macro findITerm ren_in]]]
  set net [eco_pin_net $gate ENA]
  while {1} {
    set found [eco_pin_names [eco_tree_ends $net]]
    if {$found eq $expected} {
      eco_driver $net
      return $net
    }
    set inst [[eco_driver $net] getInst]
    if {[llength $found] > 2 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      eco_fail "no net of the read enable of [eco_name $gate] feeds exactly $expected"
    }
    set net [eco_pin_net $inst A]
  }
}

# A group's copy-0 enable, its active, reaches copy 0's clock gate and
# macro through one buffer tree, among other loads.
proc eco_active_net {gate macro} {
  set net [eco_pin_net $gate ENA]
  if {[eco_tree_root $net] ne [eco_tree_root [eco_pin_net $macro ren_in]]} {
    eco_fail "[eco_name $gate]/ENA and [eco_name $macro]/ren_in have different drivers"
  }
  return $net
}

# The old enable's buffer tree ends at one input of its OR alone, and the OR's output tree ends
# exactly at the clock gate's ENA and the macro's ren_in of its wrapper.
proc eco_check_wrappers {wrappers} {
  set faults 0
  foreach {or gate macro enable} $wrappers {
    set expected [eco_pin_names [list [$gate findITerm ENA] [$macro findITerm ren_in]]]
    set found [eco_pin_names [eco_tree_ends [eco_pin_net $or Y]]]
    if {$found ne $expected} {
      puts "FAIL [eco_name $or] drives $found, not $expected"
      incr faults
    }
    set ends [eco_tree_ends $enable]
    if {[llength $ends] != 1 || [[lindex $ends 0] getInst] ne $or} {
      puts "FAIL [eco_name $or] is not the only load of [eco_name $enable]"
      incr faults
    }
  }
  if {$faults} {
    eco_fail "$faults faults in the read-enable ORs"
  }
  puts "read-enable ORs: [expr {[llength $wrappers] / 4}] drive exactly their clock gate and macro"
}

# placement
# Each new cell starts at its target, and a floating cell is drawn to the
# mean of the cells that share its nets, clock and scan nets aside.
proc eco_place_new_cells {} {
  for {set round 0} {$round < 12} {incr round} {
    foreach inst $eco::new_cells {
      if {[dict exists $eco::pinned $inst]} continue
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          if {[dict exists $eco::targets $other_inst]} {
            lappend points [dict get $eco::targets $other_inst]
          } else {
            lappend points [eco_location $other_inst]
          }
        }
      }
      if {[llength $points]} {
        set x [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] + [lindex [dict get $eco::targets $inst] 0]) / ([llength $points] + 1)}]
        set y [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] + [lindex [dict get $eco::targets $inst] 1]) / ([llength $points] + 1)}]
        dict set eco::targets $inst [list $x $y]
      }
    }
  }
  eco_legalize
}

# The nearest run of abutting fill cells in one row that is at least as
# wide as the cell, a run that leaves no gap first.
proc eco_pick_site {width height point} {
  lassign $point target_x target_y
  set best {}
  foreach reach {5000 15000 40000} {
    dict for {y cells} $eco::fill {
      if {abs($y + $height / 2 - $target_y) > $reach} continue
      set count [llength $cells]
      for {set first 0} {$first < $count} {incr first} {
        set x [lindex $cells $first 0]
        set end $x
        set taken {}
        for {set last $first} {$last < $count && $end - $x < $width} {incr last} {
          lassign [lindex $cells $last] cell_x cell_width
          if {$cell_x != $end} break
          set end [expr {$cell_x + $cell_width}]
          lappend taken $last
        }
        if {$end - $x < $width} continue
        set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y) + 2 * ($end - $x - $width)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $taken]
        }
      }
    }
    if {[llength $best]} break
  }
  if {![llength $best]} {
    eco_fail "no fill wide enough near $point"
  }
  return [lrange $best 1 end]
}

proc eco_take_site {inst point} {
  set master [$inst getMaster]
  lassign [eco_pick_site [$master getWidth] [$master getHeight] $point] x y taken
  set cells [dict get $eco::fill $y]
  foreach index $taken {
    odb::dbInst_destroy [lindex $cells $index 2]
    incr eco::removed_fill
  }
  dict set eco::fill $y [lreplace $cells [lindex $taken 0] [lindex $taken end]]
  $inst setOrient [dict get $eco::row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set eco::sites $inst [list $x $y [$master getWidth]]
}

# New cells without a site, and those that repair resized, take one. A
# resized cell's old sites are left as a gap for the fill.
proc eco_legalize {} {
  set block [ord::get_db_block]
  set ordered {}
  foreach inst [concat [dict keys $eco::pinned] $eco::new_cells] {
    dict set ordered $inst 1
  }
  foreach inst [$block getInsts] {
    if {[eco_is_new $inst] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set ordered $inst 1
    }
  }
  foreach inst [dict keys $ordered] {
    if {[dict exists $eco::sites $inst]} {
      lassign [dict get $eco::sites $inst] x y width
      if {$width == [[$inst getMaster] getWidth] && [$inst getLocation] eq [list $x $y]} continue
    }
    if {[dict exists $eco::targets $inst]} {
      set point [dict get $eco::targets $inst]
    } else {
      set point [eco_location $inst]
    }
    eco_take_site $inst $point
  }
}

# scan chains
# Each chain is traced from its scan input through buffers and inverters
# to the scan input of the next flop.
proc eco_next_in_chain {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [eco_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  if {[llength $found] > 1} {
    eco_fail "[eco_name $net] feeds [llength $found] scan inputs"
  }
  return $found
}

proc eco_trace_chains {count} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      eco_fail "no port scan_in\[$chain\]"
    }
    set members {}
    set net [$port getNet]
    while {1} {
      set next [eco_next_in_chain $net]
      if {![llength $next]} break
      set inst [$next getInst]
      lappend members $inst
      set net [eco_pin_net $inst QN]
      if {[llength $members] > 10000} {
        eco_fail "scan chain $chain does not end"
      }
    }
    if {![llength $members]} {
      eco_fail "scan chain $chain has no flops"
    }
    dict set chains $chain $members
  }
  return $chains
}

proc eco_stripe_chain {chains flop core_chains} {
  lassign [eco_location $flop] x
  set best {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set xs [lmap inst [dict get $chains $chain] {lindex [eco_location $inst] 0}]
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $chain $distance]
    }
  }
  lindex $best 0
}

proc eco_clock_port {inst} {
  set net [eco_pin_net $inst CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [[eco_driver $net] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [eco_pin_net $driver CLK]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [eco_pin_net $driver A]
    } else {
      break
    }
  }
  eco_fail "the clock of [eco_name $inst] comes from no port"
}

proc eco_check_chain_clock {members clock} {
  foreach inst $members {
    set port [eco_clock_port $inst]
    if {$port ne $clock} {
      eco_fail "the chosen scan chain holds [eco_name $inst], clocked by $port, not $clock"
    }
  }
}

# The flop goes between the two neighbours where the detour is least: it
# takes the first one's link and drives the second one's scan input.
proc eco_stitch {flop members} {
  set here [eco_location $flop]
  set best {}
  for {set index 1} {$index < [llength $members]} {incr index} {
    set before [eco_location [lindex $members [expr {$index - 1}]]]
    set after [eco_location [lindex $members $index]]
    set detour [expr {[eco_distance $before $here] + [eco_distance $here $after] - [eco_distance $before $after]}]
    if {![llength $best] || $detour < [lindex $best 1]} {
      set best [list $index $detour]
    }
  }
  set next [lindex $members [lindex $best 0]]
  set previous [lindex $members [expr {[lindex $best 0] - 1}]]
  set scan_in [$next findITerm SI]
  set link [eco_pin_net $next SI]
  $scan_in disconnect
  [$flop findITerm SI] connect $link
  $scan_in connect [eco_pin_net $flop QN]
  [$flop findITerm SE] connect [eco_pin_net $next SE]
  puts "scan link [eco_name $previous] -> [eco_name $flop] -> [eco_name $next]"
  return [eco_pin_net $next SE]
}

# clock latency of the new flop against every flop and macro clock pin
proc eco_check_latency {flop limit} {
  set pin [sta::db_to_sta_pin [$flop findITerm CLK]]
  set faults 0
  foreach corner {ss ff} {
    set times {}
    dict for {clock members} [clock_sinks] {
      if {$clock ne "core_clk"} continue
      foreach {class sink} $members {
        if {$class eq "gate"} continue
        set time [clock_latency $sink $clock $corner]
        if {$time eq ""} {
          eco_fail "no arrival of $clock at [get_full_name $sink] at $corner"
        }
        lappend times $time
      }
    }
    set own [clock_latency $pin core_clk $corner]
    if {$own eq ""} {
      eco_fail "no arrival of core_clk at the new flop at $corner"
    }
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts [format "placed core_clk at %s: new flop %.1f ps, sinks %.1f to %.1f ps, skew %.1f ps" $corner $own \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $skew]
    if {$skew > $limit} {
      incr faults
    }
  }
  if {$faults} {
    eco_fail "core_clk skew over $limit ps with the new flop"
  }
}

# repair scope
# Repair may buffer and size only new cells and nets that touch them. Old
# cells are locked too, since repair otherwise shifts fill to make room.
proc eco_hold_unchanged {} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    if {![eco_is_new $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [$iterm getNet] 1
      }
    }
  }
  set eco::start_flags {}
  foreach inst [$block getInsts] {
    if {![eco_is_new $inst]} {
      dict set eco::start_flags $inst [list [$inst isDoNotTouch] [$inst getPlacementStatus]]
      $inst setDoNotTouch 1
      $inst setPlacementStatus LOCKED
    }
  }
  foreach net [$block getNets] {
    if {[dict exists $eco::start_nets $net] && ![dict exists $touched $net]} {
      dict set eco::start_flags $net [list [$net isDoNotTouch]]
      $net setDoNotTouch 1
    }
  }
  puts "repair may change [dict size $touched] nets of new cells"
}

proc eco_release_unchanged {} {
  dict for {object flags} $eco::start_flags {
    $object setDoNotTouch [lindex $flags 0]
    if {[llength $flags] > 1} {
      $object setPlacementStatus [lindex $flags 1]
    }
  }
}

# Nets of new cells lose their wires, so that the router lays them again.
proc eco_clear_touched_wires {} {
  set block [ord::get_db_block]
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set changed 0
    foreach iterm [$net getITerms] {
      if {[eco_is_new [$iterm getInst]]} {
        set changed 1
        break
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "wires cleared on $cleared nets"
}

proc eco_report_changes {file_name} {
  set block [ord::get_db_block]
  set added {}
  set moved {}
  set present {}
  foreach inst [$block getInsts] {
    set name [eco_name $inst]
    dict set present $name 1
    if {[eco_is_new $inst]} {
      dict lappend added [[$inst getMaster] getType] $name
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $eco::start_places $name]} {
      lappend moved $name
    }
  }
  set removed 0
  foreach name [dict keys $eco::start_places] {
    if {![dict exists $present $name]} {
      incr removed
    }
  }
  set file [open $file_name w]
  dict for {type names} $added {
    puts $file "added $type [llength $names]"
  }
  puts $file "removed $removed (fill $eco::removed_fill)"
  puts $file "moved [llength $moved]"
  foreach name $moved {
    puts $file "  moved $name"
  }
  dict for {type names} $added {
    foreach name [lsort $names] {
      puts $file "  added $type $name"
    }
  }
  close $file
  puts [exec head -4 $file_name]
  if {[llength $moved] || $removed != $eco::removed_fill} {
    eco_fail "cells of release 1.1 moved or removed"
  }
}
