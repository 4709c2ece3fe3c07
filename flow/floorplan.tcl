source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREAD_COUNT

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
foreach lib $LIB_SLOW {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc track_pattern {layer_name axis} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  lassign [$grid getGridPattern$axis 0] origin count step
  return [list $origin $step]
}

proc outline {rows sites margin extra_east} {
  foreach grid [$::block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
  }
  set core_width [expr {$sites * $::site_width}]
  set core_height [expr {$rows * $::row_height}]
  set die_width [expr {$core_width + 2 * $margin + $extra_east}]
  set die_height [expr {$core_height + 2 * $margin}]
  initialize_floorplan -site $::PLACE_SITE \
    -die_area [list 0 0 [expr {double($die_width) / $::dbu}] [expr {double($die_height) / $::dbu}]] \
    -core_area [list [expr {double($margin) / $::dbu}] [expr {double($margin) / $::dbu}] \
      [expr {double($margin + $core_width) / $::dbu}] [expr {double($margin + $core_height) / $::dbu}]]
  source $::MAKE_TRACKS
}

# highest origin at or below top - height that keeps the macro's M4 pins on
# track, or none
proc aligned_y {master orient top core_y} {
  lassign [track_pattern M4 Y] origin step
  set height [$master getHeight]
  set pin_y {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  if {$orient in {MX R180}} {
    set pin_y [expr {$height - $pin_y}]
  }
  set row [expr {($top - $height - $core_y) / $::row_height}]
  for {set tries 0} {$tries < 64} {incr tries} {
    set y [expr {$core_y + $row * $::row_height}]
    if {($y + $pin_y - $origin) % $step == 0} {
      return $y
    }
    incr row -1
  }
  return {}
}

# macros by name
set lane_macros [dict create]
set row_store_macros [dict create]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  set name [$inst getName]
  if {![regexp {g_group\\?\[(\d+)\\?\]} $name -> group]} {
    error "macro $name belongs to no group"
  }
  if {[regexp {g_lane\\?\[(\d+)\\?\].*u_(even|odd)} $name -> lane half]} {
    dict set lane_macros $group $lane $half $inst
  } elseif {[regexp {g_copy\\?\[(\d+)\\?\]} $name -> copy]} {
    dict set row_store_macros $group $copy $inst
  } else {
    error "macro $name is neither a lane bank nor a row store"
  }
}
foreach group {0 1} {
  for {set lane 0} {$lane < 8} {incr lane} {
    foreach half {even odd} {
      if {![dict exists $lane_macros $group $lane $half]} {
        error "group $group lane $lane has no $half macro"
      }
    }
  }
  foreach copy {0 1} {
    if {![dict exists $row_store_macros $group $copy]} {
      error "group $group has no row store copy $copy"
    }
  }
}
set lane_master [[dict get $lane_macros 0 0 even] getMaster]
set row_store_master [[dict get $row_store_macros 0 0] getMaster]
puts [format "starting area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# outline
# The die, not the core, has the aspect ratio, so the core height solves a
# quadratic with the margin on every side.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin [um $CORE_MARGIN]
if {$margin % $site_width != 0 || $margin % $row_height != 0} {
  error "CORE_MARGIN must be a whole number of sites and rows"
}
set core_target [expr {($cell_area + $macro_area) * 100.0 / $CORE_UTILIZATION}]
set quadratic_b [expr {2.0 * $CORE_MARGIN * ($CORE_ASPECT_RATIO - 1.0)}]
set core_height [expr {(-$quadratic_b + sqrt($quadratic_b ** 2 + 4.0 * $CORE_ASPECT_RATIO * $core_target)) \
  / (2.0 * $CORE_ASPECT_RATIO)}]
set rows [expr {round($core_height * $dbu / $row_height)}]
set sites [expr {round($core_target / $core_height * $dbu / $site_width)}]
set held_outline [expr {$CORE_ROWS ne "" && $CORE_SITES ne ""}]
if {$held_outline} {
  set rows $CORE_ROWS
  set sites $CORE_SITES
}

# A first outline at the target size gives the tracks that the macros'
# pins must meet.
outline $rows $sites $margin 0

# The row count is moved to the nearest one that brings the lane banks'
# top edge within one row of the core's top with their pins on track, so
# that no short rows are left above them. Flipped banks (MX, R180) meet the
# tracks on other rows than upright ones (R0, MY), which halves the step.
set best_rows 0
for {set delta 0} {$delta < 16 && $best_rows == 0} {incr delta} {
  foreach candidate [list [expr {$rows - $delta}] [expr {$rows + $delta}]] {
    set top [expr {$margin + $candidate * $row_height}]
    foreach orient {R0 MX} {
      set y [aligned_y $lane_master $orient $top $margin]
      if {$y ne "" && $top - $y - [$lane_master getHeight] < $row_height} {
        set best_rows $candidate
        set lane_flipped [expr {$orient eq "MX"}]
        break
      }
    }
    if {$best_rows} {
      break
    }
  }
}
if {$best_rows == 0} {
  error "no row count near $rows brings the lane banks flush with the core top"
}

# Half the rounding goes to the aspect ratio and half to utilization.
set rows $best_rows
set core_height [expr {double($rows * $row_height) / $dbu}]
set width_for_area [expr {$core_target / $core_height}]
set width_for_aspect [expr {$CORE_ASPECT_RATIO * ($core_height + 2 * $CORE_MARGIN) - 2 * $CORE_MARGIN}]
set sites [expr {round(sqrt($width_for_area * $width_for_aspect) * $dbu / $site_width)}]
if {$held_outline} {
  if {$rows != $CORE_ROWS} {
    error "the held outline's $CORE_ROWS rows leave the lane banks short of the core top"
  }
  set sites $CORE_SITES
}

# core_clk sits exactly at the middle of the south edge, on a track of its
# layer, so the east margin grows by less than two tracks.
lassign [track_pattern $IO_CLOCK_LAYER X] clock_origin clock_step
set die_width [expr {$sites * $site_width + 2 * $margin}]
set extra_east 0
while {(($die_width + $extra_east) / 2 - $clock_origin) % $clock_step != 0 || ($die_width + $extra_east) % 2 != 0} {
  incr extra_east
}
outline $rows $sites $margin $extra_east

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set die_width [[$block getDieArea] xMax]
set die_height [[$block getDieArea] yMax]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f, utilization %.1f%%" \
  [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] \
  [expr {double($core_x1 - $core_x0) / $dbu}] [expr {double($core_y1 - $core_y0) / $dbu}] \
  [expr {double($die_width) / $die_height}] \
  [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / ($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]]

# macro band
# Each group is a row of mirrored pairs whose pin edges face a shared
# channel: four lane bank pairs, each bank an even-over-odd stack, then the
# two row store copies side by side at the inner end. Stacked row stores
# would wall off M2 and M4 for 56 um below the top, and only M6 runs
# horizontally over a macro. Group 0 starts at the west core edge, group 1
# ends at the east one, and the APB logic takes the centre.
proc sites_for {length} {
  return [expr {int(ceil(double($length) / $::site_width))}]
}
set lane_sites [sites_for [$lane_master getWidth]]
set row_store_sites [sites_for [$row_store_master getWidth]]
set row_store_channel_sites [sites_for [um $ROW_STORE_CHANNEL]]
set row_store_gap_sites [sites_for [um $ROW_STORE_GAP]]
set core_sites [expr {($core_x1 - $core_x0) / $site_width}]

# The lane pin channels take what the core width leaves after the macros,
# the row store channels and the APB logic, up to their largest width.
set fixed_sites [expr {2 * (8 * $lane_sites + 2 * $row_store_sites + $row_store_channel_sites + $row_store_gap_sites) \
  + [sites_for [um $APB_WIDTH]]}]
set channel_sites [expr {min(($core_sites - $fixed_sites) / 8, round($MACRO_CHANNEL_MAX * $dbu / $site_width))}]
if {$channel_sites * $site_width < [um $MACRO_CHANNEL_MIN]} {
  error "the core is too narrow for pin channels of $MACRO_CHANNEL_MIN um"
}
puts [format "lane pin channels %.3f um" [expr {double($channel_sites * $site_width) / $dbu}]]
set lane_pair_sites [expr {2 * $lane_sites + $channel_sites}]
set row_store_pair_sites [expr {2 * $row_store_sites + $row_store_channel_sites}]
set group_sites [expr {4 * $lane_pair_sites + $row_store_gap_sites + $row_store_pair_sites}]

set pins_west [expr {$lane_flipped ? "MX" : "R0"}]
set pins_east [expr {$lane_flipped ? "R180" : "MY"}]
set lane_top [aligned_y $lane_master $pins_west $core_y1 $core_y0]
set lane_bottom [aligned_y $lane_master $pins_west $lane_top $core_y0]

# The row stores take whichever upright or flipped pair of orientations
# brings them nearer the core top with their pins on track.
set row_store_top {}
foreach {west east} {R0 MY MX R180} {
  set top [aligned_y $row_store_master $west $core_y1 $core_y0]
  if {$top ne "" && ($row_store_top eq "" || $top > $row_store_top)} {
    set row_store_top $top
    set row_store_west $west
    set row_store_east $east
  }
}
if {$row_store_top eq ""} {
  error "no orientation puts the row stores' pins on M4 tracks"
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  set halo [um $::MACRO_HALO]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

proc soft_blockage {x0 y0 x1 y1} {
  create_blockage -soft -region [list [expr {double($x0) / $::dbu}] [expr {double($y0) / $::dbu}] \
    [expr {double($x1) / $::dbu}] [expr {double($y1) / $::dbu}]]
}

proc place_lane_pairs {group first_site} {
  for {set pair 0} {$pair < 4} {incr pair} {
    set west_x [expr {$::core_x0 + ($first_site + $pair * $::lane_pair_sites) * $::site_width}]
    set east_x [expr {$west_x + ($::lane_sites + $::channel_sites) * $::site_width}]
    foreach {lane x orient} [list [expr {2 * $pair}] $west_x $::pins_east [expr {2 * $pair + 1}] $east_x $::pins_west] {
      place_at [dict get $::lane_macros $group $lane even] $x $::lane_top $orient
      place_at [dict get $::lane_macros $group $lane odd] $x $::lane_bottom $orient
    }
    soft_blockage [expr {$west_x + [$::lane_master getWidth]}] $::lane_bottom $east_x $::core_y1
  }
}

proc place_row_store_pair {group first_site} {
  set west_x [expr {$::core_x0 + $first_site * $::site_width}]
  set east_x [expr {$west_x + ($::row_store_sites + $::row_store_channel_sites) * $::site_width}]
  place_at [dict get $::row_store_macros $group 0] $west_x $::row_store_top $::row_store_east
  place_at [dict get $::row_store_macros $group 1] $east_x $::row_store_top $::row_store_west
  soft_blockage [expr {$west_x + [$::row_store_master getWidth]}] $::row_store_top $east_x $::core_y1
}

place_lane_pairs 0 0
place_row_store_pair 0 [expr {4 * $lane_pair_sites + $row_store_gap_sites}]
set centre_x0 [expr {$core_x0 + $group_sites * $site_width}]
set first_site [expr {$core_sites - $group_sites}]
place_row_store_pair 1 $first_site
place_lane_pairs 1 [expr {$first_site + $row_store_pair_sites + $row_store_gap_sites}]
set centre_x1 [expr {$core_x0 + $first_site * $site_width}]

# taps
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAPCELL_MASTER -endcap_master $TAPCELL_MASTER \
  -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# pins
source [file join [file dirname [info script]] pins.tcl]

# power grid
source [file join [file dirname [info script]] pdn.tcl]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# scan flops
# The swap comes after the outline, which is sized on the netlist as
# synthesized.
if {$::env(SCAN)} {
  if {![file exists $SCAN_SWAP_TCL]} {
    error "scan is asked for, but $SCAN_SWAP_TCL does not exist"
  }
  source $SCAN_SWAP_TCL
  global_connect
} else {
  puts "WARNING: scan flops not swapped (SCAN=0)"
}

# spare cells
# They follow the swap, so that their placement of the tightest classes
# starts from the netlist that the placement stage reads.
if {[info exists SPARE_TCL] && $SPARE_TCL ne ""} {
  source $SPARE_TCL
}

set results $::env(RESULTS_DIR)
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
