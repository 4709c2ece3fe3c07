# endpoint selectors
# Combinational cells lose their names in flat synthesis, so every class is
# bounded by registers, ports and macro pins alone. Flops are taken at their
# D pin, because the chains are stitched by location and a short scan link
# would otherwise stand in for the worst hold path of a class.
set register_names [dict create]
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] $cell
}

proc flops {pattern} {
  set found [lmap name [dict keys $::register_names] {
    expr {[regexp $pattern $name] ? [dict get $::register_names $name] : [continue]}
  }]
  if {![llength $found]} {
    error "no register matches $pattern"
  }
  return $found
}

proc data_pins {pattern} {
  set pins [get_pins -quiet -of_objects [flops $pattern] -filter "lib_pin_name == D"]
  if {![llength $pins]} {
    error "registers matching $pattern have no D pin"
  }
  return $pins
}

proc ports {pattern direction} {
  set found [get_ports -quiet $pattern -filter "direction == $direction"]
  if {![llength $found]} {
    error "no $direction port matches $pattern"
  }
  return $found
}

# macro data pins in use, without the tied write mask
proc macro_pins {master names} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $master [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
      set name [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
      if {$name in $names && [sta::pin_sim_logic_value $pin] ni {0 1}} {
        lappend found $pin
      }
    }
  }
  if {![llength $found]} {
    error "no pin $names on a $master macro"
  }
  return $found
}

# enables of the macros' read clock gates
proc read_gate_enables {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp {\.u_read_gate\.} [$inst getName]]} {
      lappend found {*}[get_pins -of_objects [sta::find_instance [$inst getName]] -filter "lib_pin_name == ENA"]
    }
  }
  if {[llength $found] != 36} {
    error "[llength $found] read clock gate enables found, not one for each of the 36 macros"
  }
  return $found
}

proc scan_pins {} {
  set found [get_pins -quiet -of_objects [all_registers -cells] -filter "lib_pin_name == SI"]
  if {![llength $found]} {
    error "no register has a scan input"
  }
  return $found
}

# classes
# Each option names a selector, which is run only when the class is timed. The
# APB crossings have no hold check by constraint, so there an empty search is
# recorded as such and does not fail.
set classes {}
proc class {name args} {
  set setup_only [expr {[lindex $args 0] eq "-setup_only"}]
  if {$setup_only} {
    set args [lrange $args 1 end]
  }
  lappend ::classes [list $name $setup_only $args]
}

if {$mode eq "func"} {
  class "P read-pointer loop" \
    -from {flops {\.u_pointers\.read_(row|hot|slot)\[}} \
    -to {data_pins {\.u_pointers\.read_(row|hot|slot)\[}}
  class "P window sizing" \
    -from {flops {\.u_row_table\.g_thread\[\d\]\.rows\[}} \
    -to {data_pins {\.u_pick\.p_|\.u_pointers\.read_(row|hot|slot)\[}}
  class "D credit loop" \
    -from {flops {^u_credit\.counter\[}} \
    -to {data_pins {^u_credit\.counter\[}}
  class "D decision into X selects" \
    -from {flops {\.u_crack\.c_|^u_credit\.}} \
    -to {data_pins {^u_pack\.(first|second|slot)_}}
  class "macro data into rotators" \
    -through {macro_pins fakeregfile_32x46 rdata_out} \
    -to {data_pins {\.u_rotate\.a_instr\[}}
  class "C compaction" \
    -from {flops {\.u_rotate\.a_}} \
    -to {data_pins {\.u_crack\.c_uop\[}}
  class "X packing" \
    -from {flops {^u_pack\.(first|second|slot)_}} \
    -to {data_pins {^u_pack\.dispatch_}}
  class "F accept and free rows" \
    -to {data_pins {^u_fetch\.(free_rows|fetch_ready)\[}}
  class "fetch in" -from {ports fetch_* input}
  class "fetch_ready out" -to {ports fetch_ready* output}
  class "credit and flush in" -from {concat [ports credit_* input] [ports flush_valid* input]}
  class "dispatch out" -to {ports dispatch_* output}
  class "APB in" -from {ports apb_p* input}
  class "APB out" -to {ports apb_p* output}
  class "APB to core crossing" -setup_only -from {get_clocks apb_clk} -to {get_clocks core_clk}
  class "core to APB crossing" -setup_only -from {get_clocks core_clk} -to {get_clocks apb_clk}
  class "flop to macro" -to {macro_pins fakeregfile_* {raddr_in waddr_in wdata_in wen_in ren_in}}
  class "macro to flop" -through {macro_pins fakeregfile_* rdata_out}
  class "read clock-gate enables" -to {read_gate_enables}
} else {
  class "shift, any path"
  class "shift, scan inputs" -to {scan_pins}
}

# release 1.2's register, on the layouts that hold it
if {[llength [lsearch -all -regexp [dict keys $register_names] {^u_regs\.full_read}]]} {
  if {$mode eq "func"} {
    class "FULL_READ fan-out" -from {flops {^u_regs\.full_read}}
  } else {
    class "shift, link into FULL_READ" \
      -to {get_pins -of_objects [flops {^u_regs\.full_read}] -filter "lib_pin_name == SI"}
    class "shift, link out of FULL_READ" -from {flops {^u_regs\.full_read}} -to {scan_pins}
  }
}

# release 1.5's change, only when asked for
# CHECK_CHANGE_CLASSES=1 adds the classes of COUNT_STOP. The changed layout is
# told by its eco_count_* nets. On release 1.4's base, which has no COUNT_STOP,
# the control clock gate and FULL_READ's flop stand in for its input and
# read_data[1] for its read-back, and it has no fan-out class.
set change_classes ""
if {[info exists ::env(CHECK_CHANGE_CLASSES)]} {
  set change_classes $::env(CHECK_CHANGE_CLASSES)
}
if {$change_classes ni {"" 0 1}} {
  error "CHECK_CHANGE_CLASSES must be 0 or 1, not $change_classes"
}

proc gate_enables {pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp $pattern [$inst getName]]} {
      lappend found {*}[get_pins -of_objects [sta::find_instance [$inst getName]] -filter "lib_pin_name == ENA"]
    }
  }
  if {[llength $found] != $count} {
    error "[llength $found] clock gate enables match $pattern, not $count"
  }
  return $found
}

# the spare flop whose D pin is on a net of the change
proc spare_flop {net_name} {
  set found {}
  set net [get_nets -quiet $net_name]
  if {$net ne ""} {
    foreach pin [get_pins -quiet -of_objects $net -filter "lib_pin_name == D"] {
      set cell [get_cells -of_objects $pin]
      if {[string match SDFH* [get_property $cell ref_name]]} {
        lappend found $cell
      }
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] SDFH flops have their D pin on $net_name, not one"
  }
  return $found
}

proc spare_data_pin {net_name} {
  get_pins -of_objects [spare_flop $net_name] -filter "lib_pin_name == D"
}

if {$change_classes eq "1" && $mode eq "func"} {
  set changed [expr {[llength [get_nets -quiet eco_count_*]] > 0}]
  puts "change classes on [expr {$changed ? {the changed layout} : {the base, with stand-ins for COUNT_STOP}}]"

  class "events into counters" \
    -from {flops {^(u_pack\.dispatch_valid|flush|u_credit\.flag)\[}} \
    -to {data_pins {^u_regs\.g_thread\[\d\]\.g_counter\[\d\]\.value\[}}
  class "counter clock-gate enables" \
    -to {gate_enables {^u_regs\.g_thread\\?\[\d\\?\]\.g_counter\\?\[\d\\?\]\.u_gate\.u_cell$} 40}
  if {$changed} {
    class "into COUNT_STOP" -to {spare_data_pin eco_count_stop_next}
    class "COUNT_STOP read-back in" -to {spare_data_pin eco_read_count_stop_next}
    class "COUNT_STOP read-back out" -setup_only \
      -from {spare_flop eco_read_count_stop_next} \
      -to {data_pins {^u_apb_slave\.prdata\[1\]}}
    class "COUNT_STOP fan-out" -from {spare_flop eco_count_stop_next}
  } else {
    class "into COUNT_STOP" \
      -to {concat [gate_enables {^u_regs\.u_control_gate\.u_cell$} 1] [data_pins {^u_regs\.full_read}]}
    class "COUNT_STOP read-back in" -to {data_pins {^u_regs\.read_data\[1\]}}
    class "COUNT_STOP read-back out" -setup_only \
      -from {flops {^u_regs\.read_data\[1\]}} \
      -to {data_pins {^u_apb_slave\.prdata\[1\]}}
  }
}
