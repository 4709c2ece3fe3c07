set failures 0

proc result {item ok text} {
  puts [format "%s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}

proc um {dbu} {
  return [expr {double($dbu) / $::dbu}]
}

# Any error below, such as a missing file or a line that cannot be read,
# ends the check as a failure.
if {[catch {

foreach name {CHECK_SETTINGS CHECK_DEF CHECK_NETLIST CHECK_STAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan place}} {
  error "CHECK_STAGE must be floorplan or place, not $stage"
}
source $::env(CHECK_SETTINGS)

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [$die dx]
set die_height [$die dy]

# outline against the targets and the settings
set aspect [expr {double($die_width) / $die_height}]
result aspect [expr {$CORE_ASPECT_RATIO == 2.2 && abs($aspect - 2.2) <= 0.05}] \
  [format "die %.3f x %.3f um, aspect %.3f (setting %s, target 2.2 +- 0.05)" \
    [um $die_width] [um $die_height] $aspect $CORE_ASPECT_RATIO]

# starting utilization, from the netlist as synthesized
set netlist [open $::env(CHECK_NETLIST)]
set modules 0
set netlist_cells 0
set netlist_area 0.0
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*module\s} $line]} {
    incr modules
  } elseif {[regexp {^\s*(\S+)\s+\S} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master ne "NULL"} {
      incr netlist_cells
      set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
}
close $netlist
if {$modules != 1} {
  error "the netlist holds $modules modules, not one flat module"
}
# Spare cells stand in the layout only, so their area joins the netlist's.
set design_cells 0
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
    continue
  }
  incr design_cells
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {$stage eq "floorplan" && $design_cells != $netlist_cells + $spare_cells} {
  error "the netlist has $netlist_cells cells and $spare_cells spares, and the layout $design_cells, so one of them was misread"
}
set utilization [expr {100.0 * ($netlist_area + $spare_area) / [$core area]}]
result utilization [expr {$CORE_UTILIZATION == 62 && abs($utilization - 62.0) <= 2.0}] \
  [format "%.1f%% of a %.1f um2 core from %d netlist cells and %d spare cells of %.1f um2 (setting %s, target 62 +- 2)" \
    $utilization [expr {[$core area] / double($dbu) / $dbu}] $netlist_cells $spare_cells \
    [expr {$spare_area / $dbu / $dbu}] $CORE_UTILIZATION]

# macros
set lanes [dict create]
set row_stores [dict create]
set macro_faults {}
set orient_faults {}
set halo_faults {}
set grid_faults {}
set site_width 54
set row_height 270
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  break
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    lappend orient_faults "$name $orient"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < $MACRO_HALO || [um [$halo yMin]] < $MACRO_HALO
      || [um [$halo xMax]] < $MACRO_HALO || [um [$halo yMax]] < $MACRO_HALO} {
    lappend halo_faults $name
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend grid_faults $name
  }
  if {![regexp {g_group\\?\[(\d+)\\?\]} $name -> group]} {
    lappend macro_faults "$name is in no group"
  } elseif {[regexp {g_lane\\?\[(\d+)\\?\].*u_(even|odd)} $name -> lane half]} {
    dict set lanes $group $lane $half $inst
  } elseif {[regexp {g_copy\\?\[(\d+)\\?\]} $name -> copy]} {
    dict set row_stores $group $copy $inst
  } else {
    lappend macro_faults "$name is neither a lane bank nor a row store"
  }
}

proc pins_face {inst} {
  return [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
}

proc rows_in {x0 y0 x1 y1} {
  set count 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr count
    }
  }
  return $count
}

set middle_x [expr {[$core xMin] + [$core dx] / 2}]
set band_bottom [$core yMax]
foreach group {0 1} {
  set previous_x {}
  for {set lane 0} {$lane < 8} {incr lane} {
    if {![dict exists $lanes $group $lane even] || ![dict exists $lanes $group $lane odd]} {
      lappend macro_faults "group $group lane $lane lacks a macro"
      continue
    }
    set even [dict get $lanes $group $lane even]
    set odd [dict get $lanes $group $lane odd]
    set even_box [$even getBBox]
    set odd_box [$odd getBBox]
    if {[$even_box xMin] != [$odd_box xMin] || [$odd_box yMax] > [$even_box yMin]} {
      lappend macro_faults "group $group lane $lane is not an even-over-odd stack"
    }
    if {[rows_in [$even_box xMin] [$even_box yMax] [$even_box xMax] [$core yMax]]} {
      lappend macro_faults "group $group lane $lane has rows above it"
    }
    if {[rows_in [$even_box xMin] [$odd_box yMax] [$even_box xMax] [$even_box yMin]]} {
      lappend macro_faults "group $group lane $lane has rows between its macros"
    }
    set band_bottom [expr {min($band_bottom, [$odd_box yMin])}]
    if {($group == 0) != ([$even_box xMax] <= $middle_x)} {
      lappend macro_faults "group $group lane $lane is in the wrong half"
    }
    if {$previous_x ne "" && [$even_box xMin] <= $previous_x} {
      lappend macro_faults "group $group lane $lane is out of lane order"
    }
    set previous_x [$even_box xMin]
    set wanted [expr {$lane % 2 ? "west" : "east"}]
    if {[pins_face $even] ne $wanted || [pins_face $odd] ne $wanted} {
      lappend macro_faults "group $group lane $lane pins do not face its pair's channel"
    }
  }
  foreach copy {0 1} {
    if {![dict exists $row_stores $group $copy]} {
      lappend macro_faults "group $group has no row store copy $copy"
      continue
    }
    set store [dict get $row_stores $group $copy]
    set box [$store getBBox]
    if {[pins_face $store] ne [expr {$copy ? "west" : "east"}]} {
      lappend macro_faults "group $group row store $copy pins do not face the other copy"
    }
    if {[rows_in [$box xMin] [$box yMax] [$box xMax] [$core yMax]]} {
      lappend macro_faults "group $group row store $copy has rows above it"
    }
    foreach lane {0 7} {
      if {[dict exists $lanes $group $lane even]} {
        set lane_box [[dict get $lanes $group $lane even] getBBox]
        if {($group == 0 && [$box xMin] < [$lane_box xMax]) || ($group == 1 && [$box xMax] > [$lane_box xMin])} {
          lappend macro_faults "group $group row store $copy is not at the inner end"
        }
      }
    }
  }
}
set macro_count [expr {[llength [dict keys [dict get $lanes 0]]] + [llength [dict keys [dict get $lanes 1]]]}]
result macros [expr {![llength $macro_faults] && $macro_count == 16}] \
  [expr {[llength $macro_faults] ? [join $macro_faults "; "] : "16 lane banks and 4 row stores in the north band, lane order, pins facing their channels"}]
result orientation [expr {![llength $orient_faults]}] \
  [expr {[llength $orient_faults] ? [join $orient_faults "; "] : "every macro in R0, MY, MX or R180"}]
result halo [expr {![llength $halo_faults]}] \
  [expr {[llength $halo_faults] ? "no halo of $MACRO_HALO um: [join $halo_faults {, }]" : "every macro has a halo of $MACRO_HALO um or more"}]
result macro_grid [expr {![llength $grid_faults]}] \
  [expr {[llength $grid_faults] ? "off the site grid: [join $grid_faults {, }]" : "every macro on the site and row grid"}]

# soft blockages over every pin channel between two facing macros
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
set channel_faults {}
set channels 0
foreach group {0 1} {
  for {set lane 0} {$lane < 8} {incr lane 2} {
    if {![dict exists $lanes $group $lane odd] || ![dict exists $lanes $group [expr {$lane + 1}] odd]} {
      continue
    }
    set west [[dict get $lanes $group $lane odd] getBBox]
    set east [[dict get $lanes $group [expr {$lane + 1}] odd] getBBox]
    set x [expr {([$west xMax] + [$east xMin]) / 2}]
    set covered 0
    foreach box $soft {
      if {[$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= [$west yMin] && [$box yMax] >= [$core yMax]} {
        set covered 1
      }
    }
    incr channels
    if {!$covered} {
      lappend channel_faults "group $group lanes $lane and [expr {$lane + 1}]"
    }
  }
}
result blockages [expr {$channels == 8 && ![llength $channel_faults]}] \
  [expr {[llength $channel_faults] ? "channels without a soft blockage: [join $channel_faults {, }]" : "$channels lane pin channels under soft blockages, [llength $soft] soft blockages in all"}]

# pins
set order {}
set file [open $SOUTH_PIN_ORDER]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend order $line
  }
}
close $file
set south {}
set north {}
set side_faults {}
set layer_faults {}
set spacing_faults {}
set by_layer [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend side_faults "[$bterm getName] has [llength $bpins] pin shapes"
    continue
  }
  set bpin [lindex $bpins 0]
  set box [$bpin getBBox]
  set boxes [$bpin getBoxes]
  set layer [[[lindex $boxes 0] getTechLayer] getName]
  if {$layer ni $IO_LAYERS} {
    lappend layer_faults "[$bterm getName] on $layer"
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] == 0} {
    lappend south [list $centre [$bterm getName]]
  } elseif {[$box yMax] == $die_height} {
    lappend north [$bterm getName]
  } else {
    lappend side_faults "[$bterm getName] is on neither the south nor the north edge"
  }
  dict lappend by_layer "[expr {[$box yMin] == 0}] $layer" [list [$box xMin] [$box xMax] [$bterm getName]]
}
dict for {key pins} $by_layer {
  set layer [$tech findLayer [lindex $key 1]]
  set previous {}
  foreach pin [lsort -integer -index 0 $pins] {
    if {$previous ne "" && [lindex $pin 0] - [lindex $previous 1] < [$layer getSpacing]} {
      lappend spacing_faults "[lindex $previous 2] and [lindex $pin 2]"
    }
    set previous $pin
  }
}
set south_names [lmap pin [lsort -integer -index 0 $south] {lindex $pin 1}]
set mismatch {}
for {set index 0} {$index < max([llength $order], [llength $south_names])} {incr index} {
  if {[lindex $order $index] ne [lindex $south_names $index]} {
    lappend mismatch "place [expr {$index + 1}]: [lindex $south_names $index] where the order has [lindex $order $index]"
  }
}
result south_order [expr {![llength $mismatch]}] \
  [expr {[llength $mismatch] ? "[llength $mismatch] places differ, first [lrange $mismatch 0 1]" : "[llength $south_names] south pins match $SOUTH_PIN_ORDER pin for pin"}]
set north_wanted {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(apb_|scan_)} [$bterm getName]]} {
    lappend north_wanted [$bterm getName]
  }
}
result north_pins [expr {[lsort $north] eq [lsort $north_wanted] && [llength $north] == 116}] \
  "[llength $north] north pins, [llength $north_wanted] APB and scan ports (116 wanted)"
set clock [$block findBTerm core_clk]
set clock_box [[lindex [$clock getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set clock_place [lsearch -exact $south_names core_clk]
set reset_place [lsearch -exact $south_names core_rst_n]
result core_clk [expr {2 * $clock_x == $die_width && [$clock_box yMin] == 0 && abs($clock_place - $reset_place) == 1}] \
  [format "core_clk at x = %.3f um on the south edge of a %.3f um die, core_rst_n beside it" [um $clock_x] [um $die_width]]
result pin_layers [expr {![llength $layer_faults] && ![llength $side_faults] && ![llength $spacing_faults]}] \
  [expr {[llength $layer_faults] + [llength $side_faults] + [llength $spacing_faults] \
    ? [join [concat $layer_faults $side_faults [lmap pair $spacing_faults {string cat "too close: " $pair}]] "; "] \
    : "every signal pin on [join $IO_LAYERS { or }] at its edge, spaced legally"}]

# routing layers
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_signal [lsearch $layer_order $MAX_ROUTING_LAYER]
set signal_ok [expr {[lsearch $layer_order $MIN_ROUTING_LAYER] >= 0 && $top_signal >= 0 && $top_signal <= 6
  && [lsearch $layer_order $MIN_CLK_ROUTING_LAYER] >= 0}]
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set wire_faults 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      if {[lsearch $layer_order [[$decoder getLayer] getName]] > 6} {
        incr wire_faults
        break
      }
    }
  }
}
result routing_layers [expr {$signal_ok && !$wire_faults && [lsort -unique $supply_layers] eq $PDN_PIN_LAYER && $PDN_PIN_LAYER eq "M9"}] \
  "signals $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER, clocks from $MIN_CLK_ROUTING_LAYER, $wire_faults signal nets above M7, supply pins on [lsort -unique $supply_layers]"

# scan
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain $inst
  }
}
if {$stage eq "floorplan"} {
  result scan [expr {[llength $flops] > 0 && ![llength $plain]}] \
    "[llength $flops] scan flops, [llength $plain] flops without scan (chains are stitched at placement)"
} else {
  # Follow each chain from scan_in through SI and QN, and through buffers
  # and inverters that repair may have put on the way, up to 16 levels
  # (release 1.4's placed base has a link behind nine). Functional ports on
  # the way are passed, since a register may drive an output as well.
  proc next_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
      set next {}
      foreach current $nets {
        foreach bterm [$current getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
          }
        }
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master_name [[$inst getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {[string match SDF* $master_name] && $pin eq "SI"} {
            lappend found [list flop $inst]
          } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
    return $found
  }
  set chained [dict create]
  set chain_faults {}
  for {set chain 0} {$chain < $SCAN_CHAIN_COUNT} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend chain_faults "scan_in\[$chain\] is missing"
      continue
    }
    set net [$port getNet]
    set length 0
    set ended ""
    while {$length <= [llength $flops]} {
      set loads [next_loads $net]
      set flop_loads [lsearch -all -inline -index 0 $loads flop]
      set port_loads [lsearch -all -inline -exact -index 1 $loads "scan_out\[$chain\]"]
      if {[llength $flop_loads] == 1 && ![llength $port_loads]} {
        set inst [lindex $flop_loads 0 1]
        if {[dict exists $chained $inst]} {
          set ended "a loop at [$inst getName]"
          break
        }
        dict set chained $inst $chain
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set ended "an open QN at [$inst getName]"
          break
        }
      } elseif {![llength $flop_loads] && [llength $port_loads] == 1} {
        set ended [lindex $port_loads 0 1]
        break
      } else {
        set ended "a fork of [llength $flop_loads] flops and [llength $port_loads] scan outputs"
        break
      }
    }
    if {$ended ne "scan_out\[$chain\]" || $length == 0} {
      lappend chain_faults "chain $chain ends at $ended after $length flops"
    }
  }
  set unchained [expr {[llength $flops] - [dict size $chained]}]
  result scan [expr {![llength $chain_faults] && !$unchained && ![llength $plain] && $SCAN_CHAIN_COUNT == 16}] \
    [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "$SCAN_CHAIN_COUNT chains from scan_in to scan_out through [dict size $chained] of [llength $flops] scan flops, $unchained outside, [llength $plain] without scan"}]
}

} message]} {
  result check 0 "could not run to the end: $message"
}

if {$failures} {
  puts "check_floorplan: $failures items missed"
  exit 1
}
puts "check_floorplan: every item holds"
exit 0
