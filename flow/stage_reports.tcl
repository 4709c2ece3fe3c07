proc is_logic_cell {master} {
  expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE}}
}

# cells, thresholds and hold buffers
# Hold repair names its buffers hold<N>, which is how they are told apart
# from setup and clock buffers.
proc cell_summary {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  set flavours [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  return [list cells $cells area $area hold_cells $hold_cells hold_area $hold_area \
    rvt [dict get $flavours R] lvt [dict get $flavours L] slvt [dict get $flavours SL]]
}

proc report_stage {prefix} {
  set summary [cell_summary]
  set file [open $prefix.rpt w]
  foreach corner {ss ff} {
    puts $file [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  dict with summary {
    puts $file [format "cells %d area %.1f um2" $cells $area]
    puts $file [format "threshold RVT %d LVT %d SLVT %d (%.1f%% SLVT)" $rvt $lvt $slvt \
      [expr {100.0 * $slvt / $cells}]]
    puts $file [format "hold buffers %d area %.1f um2 (%.2f%% of cell area)" $hold_cells $hold_area \
      [expr {100.0 * $hold_area / $area}]]
  }
  puts $file ""
  close $file
  foreach corner {ss ff} {
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators >> $prefix.rpt
  }
  foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $prefix.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $prefix.rpt
  }
  puts [exec head -6 $prefix.rpt]
}

# clock sinks by class
# A flop counts as gated when a clock gate lies between it and the clock
# port. The write clocks of the register files have checks only, so the
# timer lists no register behind them and they are collected here.
proc sink_class {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return flop
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return gated
    }
    set net [[$inst findITerm A] getNet]
  }
  return flop
}

proc clock_sinks {} {
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend pins [sta::db_to_sta_pin [$inst findITerm CLK]]
    } elseif {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set pin [sta::db_to_sta_pin $iterm]
          if {[llength [get_property $pin clocks]]} {
            lappend pins $pin
          }
        }
      }
    }
  }
  set sinks [dict create]
  foreach pin [lsort -unique $pins] {
    set class [sink_class [sta::sta_to_db_pin $pin]]
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_name $clock] $class $pin
    }
  }
  return $sinks
}

proc clock_latency {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  expr {($early + $late) / 2}
}

proc report_clock_sinks {file_name} {
  set file [open $file_name w]
  dict for {clock members} [clock_sinks] {
    set classes [dict create]
    foreach {class pin} $members {
      dict lappend classes $class $pin
    }
    foreach corner {ss ff} {
      puts $file "$clock at $corner (ps)"
      puts $file [format "  %-12s %6s %8s %8s %8s" class sinks min mean max]
      set skewed {}
      foreach {class label} {flop flops gated "gated flops" macro "macro pins" gate "clock gates"} {
        if {![dict exists $classes $class]} {
          continue
        }
        set times {}
        foreach pin [dict get $classes $class] {
          set time [clock_latency $pin $clock $corner]
          if {$time eq ""} {
            error "no arrival of $clock at [get_full_name $pin] at $corner"
          }
          lappend times $time
        }
        if {$class ne "gate"} {
          lappend skewed {*}$times
        }
        puts $file [format "  %-12s %6d %8.1f %8.1f %8.1f" $label [llength $times] \
          [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
          [tcl::mathfunc::max {*}$times]]
      }
      puts $file [format "  skew over flops and macro clock pins %.1f" \
        [expr {[tcl::mathfunc::max {*}$skewed] - [tcl::mathfunc::min {*}$skewed]}]]
    }
    puts $file ""
  }
  close $file
  puts [exec cat $file_name]
}

# hold into and out of each register file
proc worst_path_slack {corner args} {
  set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 \
    -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    return {}
  }
  get_property [lindex $paths 0] slack
}

proc report_macro_hold {file_name} {
  set macros [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [string map {\\ {}} [$inst getName]] $inst
    }
  }
  set file [open $file_name w]
  puts $file [format "%-60s %9s %9s %9s %9s" "hold slack (ps)" "in ss" "in ff" "out ss" "out ff"]
  set worst {}
  foreach name [lsort [dict keys $macros]] {
    set inputs {}
    set clocks {}
    foreach iterm [[dict get $macros $name] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      if {[llength [get_property $pin clocks]]} {
        lappend clocks $pin
      } else {
        lappend inputs $pin
      }
    }
    set row {}
    foreach {option pins} [list -to $inputs -from $clocks] {
      foreach corner {ss ff} {
        set slack [worst_path_slack $corner $option $pins]
        if {$slack eq ""} {
          error "no hold path at $name at $corner"
        }
        lappend row $slack
      }
    }
    puts $file [format "%-60s %9.1f %9.1f %9.1f %9.1f" $name {*}$row]
    if {![llength $worst]} {
      set worst $row
    }
    set worst [lmap old $worst new $row {expr {min($old, $new)}}]
  }
  puts $file [format "%-60s %9.1f %9.1f %9.1f %9.1f" worst {*}$worst]
  close $file
  puts [exec tail -1 $file_name]
}

# extracted parasitics
# The timer takes extracted parasitics through SPEF, read for each corner.
proc read_parasitics {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc extract_to {spef} {
  extract_parasitics -ext_model_file $::PLATFORM_DIR/rcx_patterns.rules
  write_spef $spef
  read_parasitics $spef
}
