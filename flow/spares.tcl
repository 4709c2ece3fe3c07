# cluster contents: master, name, count
set full_cluster [list \
  [list $SPARE_FLOP_MASTER sdfh 2] \
  {XOR2x1_ASAP7_75t_L xor2 1} {AOI22x1_ASAP7_75t_L aoi22 1} {OAI22x1_ASAP7_75t_L oai22 1} \
  {AO22x1_ASAP7_75t_L ao22 1} {NAND2x1_ASAP7_75t_L nand2 2} {NOR2x1_ASAP7_75t_L nor2 2} \
  {BUFx2_ASAP7_75t_L buf 1} {INVx1_ASAP7_75t_L inv 2} \
  {TIELOx1_ASAP7_75t_L tielo 1} {TIEHIx1_ASAP7_75t_L tiehi 1}]
set gate_cluster {
  {NAND2x2_ASAP7_75t_SL nand2 2} {NOR2x2_ASAP7_75t_SL nor2 2} {AO22x2_ASAP7_75t_SL ao22 1}
  {BUFx4_ASAP7_75t_SL buf 1} {INVx2_ASAP7_75t_SL inv 2}
  {TIELOx1_ASAP7_75t_SL tielo 1} {TIEHIx1_ASAP7_75t_SL tiehi 1}}

# macro band and its channels
set band_bottom $core_y1
set lane_boxes {}
set row_store_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [um $MACRO_HALO]
  set band_bottom [expr {min($band_bottom, [$box yMin] - $halo)}]
  set entry [list [$box xMin] [$box xMax] [expr {[$inst getOrient] in {MY R180}}] [$box yMin]]
  if {[string match *g_lane* [$inst getName]]} {
    lappend lane_boxes $entry
  } else {
    lappend row_store_boxes $entry
  }
}

# A channel is the gap between a macro whose pins face east and the next
# macro to the east, whose pins face west.
proc facing_gaps {boxes} {
  set gaps {}
  set boxes [lsort -integer -unique -index 0 $boxes]
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    if {[lindex $west 2] && ![lindex $east 2]} {
      lappend gaps [list [lindex $west 1] [lindex $east 0] [expr {min([lindex $west 3], [lindex $east 3])}]]
    }
  }
  return $gaps
}
set lane_channels [facing_gaps $lane_boxes]
set row_store_channels [facing_gaps $row_store_boxes]
if {[llength $lane_channels] != 8 || [llength $row_store_channels] != 2} {
  error "spares: found [llength $lane_channels] lane pin channels and [llength $row_store_channels] row-store channels"
}

# The APB and register area is the gap between the two row-store pairs.
set row_store_edges [lsort -integer [concat {*}[lmap box $row_store_boxes {lrange $box 0 1}]]]
set apb_x [expr {([lindex $row_store_edges 3] + [lindex $row_store_edges 4]) / 2}]

# cluster places
set places {}
lassign $SPARE_GRID columns grid_rows
set south_height [expr {$band_bottom - $core_y0}]
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend places [format s%02d [expr {$row * $columns + $column}]] full core_clk \
      [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}] \
      [expr {$core_y0 + ($row + 0.5) * $south_height / $grid_rows}]
  }
}
foreach index {0 1} share {0.25 0.75} {
  lappend places a$index full apb_clk $apb_x [expr {$band_bottom + $share * ($core_y1 - $band_bottom)}]
}
foreach gap $lane_channels index {0 1 2 3 4 5 6 7} {
  lassign $gap west east bottom
  lappend places c$index gate {} [expr {($west + $east) / 2}] [expr {($bottom + $core_y1) / 2}]
}
foreach gap $row_store_channels index {0 1} {
  lassign $gap west east bottom
  lappend places r$index gate {} [expr {($west + $east) / 2}] [expr {($bottom + $core_y1) / 2}]
}

# free sites
# Each row keeps a sorted list of the spans that placed cells, macros and
# their halos take.
set taken [dict create]
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient]]
}
set row_list [lsort -integer -index 2 [lsort -integer -index 0 $row_list]]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] isBlock] ? [um $MACRO_HALO] : 0}]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  foreach row $row_list {
    lassign $row row_x0 row_x1 row_y0 row_y1
    if {[$box yMin] - $halo < $row_y1 && [$box yMax] + $halo > $row_y0 && $x0 < $row_x1 && $x1 > $row_x0} {
      dict lappend taken $row [list $x0 $x1]
    }
  }
}

# nearest free site span of a width to a point, over rows within a few um
proc nearest_span {width x y} {
  set best {}
  foreach row $::row_list {
    lassign $row row_x0 row_x1 row_y0 row_y1
    set dy [expr {abs(($row_y0 + $row_y1) / 2.0 - $y)}]
    if {$dy > [um 8.0]} {
      continue
    }
    set spans [lsort -integer -index 0 [expr {[dict exists $::taken $row] ? [dict get $::taken $row] : {}}]]
    set start $row_x0
    foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
      set end [expr {min([lindex $span 0], $row_x1)}]
      set low [expr {$row_x0 + int(ceil(double($start - $row_x0) / $::site_width)) * $::site_width}]
      set high [expr {$row_x0 + int(floor(double($end - $width - $row_x0) / $::site_width)) * $::site_width}]
      if {$high >= $low} {
        set at [expr {$row_x0 + round(($x - $width / 2.0 - $row_x0) / $::site_width) * $::site_width}]
        set at [expr {max($low, min($at, $high))}]
        set cost [expr {abs($at + $width / 2.0 - $x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $at]
        }
      }
      set start [expr {max($start, [lindex $span 1])}]
    }
  }
  if {$best eq ""} {
    error "spares: no free site near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
  }
  return $best
}

# clusters
# Every spare input is tied low, and the flops sit on their clock's root net
# and on the scan enable, so that the chains and the clock tree take them in.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set untouched {}
set spare_count 0
set spare_area 0.0
proc place_cluster {cluster kind clock x y} {
  set block $::block
  set cells {}
  foreach entry [expr {$kind eq "full" ? $::full_cluster : $::gate_cluster}] {
    lassign $entry master_name name count
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list $master spare_${cluster}_${name}_$n]
    }
  }
  set low [odb::dbNet_create $block spare_${cluster}_low]
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    lassign $cell master name
    lassign [nearest_span [$master getWidth] $x $y] cost row at
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [lindex $row 4]
    $inst setLocation $at [lindex $row 2]
    $inst setPlacementStatus FIRM
    dict lappend ::taken $row [list $at [expr {$at + [$master getWidth]}]]
    set sum_x [expr {$sum_x + $at + [$master getWidth] / 2.0}]
    set sum_y [expr {$sum_y + ([lindex $row 2] + [lindex $row 3]) / 2.0}]
    set ::spare_area [expr {$::spare_area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    incr ::spare_count

    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      } elseif {[string match *_tielo_* $name]} {
        $iterm connect $low
      } elseif {[$master isSequential]} {
        switch -- $pin {
          D { $iterm connect $low }
          CLK { $iterm connect [[$block findBTerm $clock] getNet] }
          SE { $iterm connect $::scan_enable }
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $low
      }
    }
    if {![$master isSequential]} {
      lappend ::untouched $inst
    }
  }
  lappend ::untouched $low
  set offset [expr {(abs($sum_x / [llength $cells] - $x) + abs($sum_y / [llength $cells] - $y)) / $::dbu}]
  puts [format "spares: cluster %-3s %-4s %-8s at %7.2f %6.2f, %2d cells, centre %.2f um from its place" \
    $cluster $kind [expr {$clock eq "" ? "-" : $clock}] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] \
    [llength $cells] $offset]
}
foreach {cluster kind clock x y} $places {
  place_cluster $cluster $kind $clock $x $y
}

# Repair must leave the spare gates, their ties and tie nets as placed, while
# the flops stay open to the chains and the clock tree.
proc hold_spares {} {
  global_connect
  foreach object $::untouched {
    $object setDoNotTouch 1
  }
  set ::untouched {}
}
hold_spares

# tightest classes
# Their clusters stand at the mean place of each class's end registers in the
# placement stage's first global placement, run on this floorplan in a
# session of its own and then thrown away. That placement follows whether
# these clusters are there more than where they are, so they first stand at
# the middle of the area south of the band, and are then moved.
set middle_x [expr {($core_x0 + $core_x1) / 2}]
set middle_y [expr {($core_y0 + $band_bottom) / 2}]
set held [list $taken $spare_count $spare_area]
foreach index {0 1 2 3} {
  place_cluster t$index gate {} $middle_x $middle_y
}
set results $::env(RESULTS_DIR)
set ::env(SPARE_REGIONS_DB) $results/1_spare_regions.odb
set ::env(SPARE_REGIONS_OUT) $results/1_spare_regions.txt
write_db $::env(SPARE_REGIONS_DB)
exec [info nameofexecutable] -exit -threads $::env(THREADS) -log $results/1_spare_regions.log \
  [file join [file dirname [info script]] spare_regions.tcl] > /dev/null
set file [open $::env(SPARE_REGIONS_OUT)]
set means [split [string trim [read $file]] \n]
close $file
if {[llength $means] != [llength $SPARE_CLASS_REGISTERS]} {
  error "spares: [llength $means] class places for [llength $SPARE_CLASS_REGISTERS] classes"
}

foreach inst [$block getInsts] {
  if {[string match spare_t* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach index {0 1 2 3} {
  odb::dbNet_destroy [$block findNet spare_t${index}_low]
}
lassign $held taken spare_count spare_area
set untouched {}
foreach mean $means index {0 1 2 3} {
  lassign $mean pattern count x y
  puts "spares: $count end registers of $pattern"
  place_cluster t$index gate {} $x $y
}

hold_spares
puts [format "spares: %d cells in %d clusters, %.1f um2" $spare_count [expr {[llength $places] / 5 + [llength $means]}] $spare_area]
