foreach name {CHECK_DEF CHECK_CORNER PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner [string tolower $::env(CHECK_CORNER)]
if {$corner ni {ss ff}} {
  error "CHECK_CORNER must be ss or ff, not $corner"
}
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
}
foreach file [concat $::env(CHECK_DEF) $spef] {
  if {![file readable $file]} {
    error "$file cannot be read"
  }
}
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

# layout and one corner
# Each corner is timed in a session of its own, so that no figure of one
# corner leaks into the other.
suppress_message STA 1212
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
foreach lib $LIB_SLOW {
  if {$corner eq "ff"} {
    set lib [string map {_SS_ _FF_} $lib]
  }
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# parasitics
# Without extracted parasitics, clock wires are estimated at M5's values,
# because the tree is routed on M4 to M7 and the platform's default clock
# wire is about three times as resistive.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"

  # Drivers without a load (unread ports, spare outputs) have no parasitics in
  # the file. Any other unannotated driver means the file is of another layout.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $text -> none partly]} {
    error "the parasitic annotation report could not be read"
  }
  set missing {}
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "the parasitic annotation report names $name, which is not in the layout"
    }
    if {$net eq ""} {
      continue
    }
    set ends [llength [get_pins -quiet -of_objects $net]]
    set db_net [sta::sta_to_db_net $net]
    if {$db_net ne "NULL"} {
      incr ends [llength [$db_net getBTerms]]
    }
    if {$ends > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing] || $partly} {
    error "[llength $missing] loaded drivers and $partly partly have no parasitics in $spef"
  }
} else {
  source $SET_RC_TCL
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $root/constraints/func$SDC_SUFFIX.sdc
set_propagated_clock [all_clocks]
