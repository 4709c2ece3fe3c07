source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
source [file join [file dirname [info script]] eco_queries.tcl]
set_thread_count $THREAD_COUNT

set results $::env(RESULTS_DIR)
read_db $::env(ECO_START)
define_corners ss ff
foreach lib $LIB_SLOW {
  read_liberty -corner ss $lib
  read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
source $SET_RC_TCL
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
eco_record_start
set ::touched {}
set ::taken {}
set ::held {}

# plan commands
# Every object is found by release 1.4's name, and a pin must be on the net
# that the plan expects before it moves.
proc touch {net} {
  dict set ::touched [eco_name $net] $net
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  return $net
}

proc spare_cluster {cell} {
  if {![regexp {^spare_([a-z][0-9]+)_[a-z0-9]+_[0-9]+$} $cell -> cluster]} {
    eco_fail "$cell is no spare cell"
  }
  return $cluster
}

proc tie_net {cluster} {
  set iterm [[eco_instance spare_${cluster}_tielo_0] findITerm L]
  if {[$iterm getNet] eq "NULL"} {
    eco_fail "spare_${cluster}_tielo_0 drives no net"
  }
  $iterm getNet
}

proc eco_plan_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    eco_fail "net $name exists already"
  }
  touch [odb::dbNet_create $::block $name]
}

proc take_pin {cell pin} {
  set inst [eco_instance $cell]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "$cell has no pin $pin"
  }
  set tie [tie_net [spare_cluster $cell]]
  if {[$iterm getNet] ne $tie} {
    eco_fail "$cell/$pin is not on its cluster's tie-low net"
  }
  if {$cell ni $::taken} {
    lappend ::taken $cell
  }
  touch $tie
  editable $inst $tie
  $iterm disconnect
  return $iterm
}

# Spares and their tie nets are dont_touch in the base. A taken cell and its
# tie net are freed for the edit and held again after it.
proc editable {inst net} {
  foreach object [list $inst $net] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::held $object
    }
  }
}

proc eco_plan_connect {cell pin name} {
  set net [find_net $name]
  set iterm [[eco_instance $cell] findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "$cell has no pin $pin"
  }
  if {[$iterm isOutputSignal]} {
    if {[$iterm getNet] ne "NULL"} {
      eco_fail "$cell/$pin drives [eco_name [$iterm getNet]] already"
    }
    if {[llength [lmap i [$net getITerms] { if {[$i isOutputSignal]} { set i } else continue }]]} {
      eco_fail "net $name has a driver already"
    }
    editable [$iterm getInst] $net
  } else {
    set iterm [take_pin $cell $pin]
  }
  $iterm connect $net
  touch $net
}

proc eco_plan_move {load pin old new} {
  set iterm [[eco_instance $load] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [eco_name [$iterm getNet]] ne $old} {
    eco_fail "$load/$pin is not on net $old"
  }
  touch [$iterm getNet]
  editable [$iterm getInst] [$iterm getNet]
  $iterm disconnect
  set net [find_net $new]
  touch $net
  editable [$iterm getInst] $net
  $iterm connect $net
}

proc eco_plan_flop {cell role} {
  set inst [eco_instance $cell]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    eco_fail "$cell is no spare flop"
  }
  puts "$role is $cell"
}

# the change
source $::env(ECO_PLAN)
foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}
puts "spares taken [llength $taken], nets touched [dict size $touched]"

# A spare output that the plan takes must now drive a load, and no taken
# input may be left on a tie.
foreach cell $taken {
  set inst [eco_instance $cell]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ![string match SDFH* [[$inst getMaster] getName]]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [eco_loads $net]] == 0} {
        eco_fail "$cell drives nothing"
      }
    }
  }
}

# wires of every touched net are laid again by flow/route_touched.tcl, which
# holds every other wire
set cleared 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "wires cleared on $cleared nets"
set file [open $results/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
check_placement -verbose
eco_report_changes $results/eco_changes.rpt
write_def $results/edited.def
