set failures 0

proc result {ok item text} {
  puts [format "%s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}

# Any error below, such as a missing file or a macro pin that no path
# reaches, ends the check as a failure.
if {[catch {

source [file join [file dirname [info script]] timing_session.tcl]

# macro data pins
set input_names {raddr_in waddr_in wdata_in wen_in ren_in wmask_in}
set pins [dict create]
set idle [dict create]
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    set name [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
    if {$name ni $input_names && $name ne "rdata_out"} {
      continue
    }
    # Tied inputs (wmask_in is held at ones) and read data bits that nothing
    # reads carry no path, so they are counted apart.
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "[get_full_name $pin] is not connected"
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}
        || ($name eq "rdata_out" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2)} {
      dict incr idle $name
    } else {
      dict lappend pins $name $pin
    }
  }
}
if {$macros == 0} {
  error "the layout holds no macros"
}

# worst hold slack through each pin
set slack [dict create]
set untimed {}
dict for {name members} $pins {
  foreach pin $members {
    set value [get_property $pin slack_min]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
      lappend untimed [get_full_name $pin]
    } else {
      dict set slack $pin $value
    }
  }
}

proc worst {pins} {
  set ranked [lsort -real -index 1 [lmap pin $pins {list $pin [dict get $::slack $pin]}]]
  lindex $ranked 0
}

# paths, one per endpoint
# Path objects live only until the next search, so each is read at once.
proc hold_paths {args} {
  lmap path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]
  }
}

set input_pins [concat {*}[lmap name $input_names {expr {[dict exists $pins $name] ? [dict get $pins $name] : [continue]}}]]
set output_pins [expr {[dict exists $pins rdata_out] ? [dict get $pins rdata_out] : {}}]
set paths_in [hold_paths -to $input_pins]
set paths_out [hold_paths -through $output_pins]
set flops_out [llength [lsort -unique [lmap path $paths_out {lindex $path 2}]]]

# table
puts "hold slack of the register file paths at $corner, parasitics $parasitics (ps)"
puts [format "%-10s %6s %6s %9s %9s  %s" pins timed idle worst mean "worst pin"]
foreach name [concat $input_names rdata_out] {
  set members [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}]
  set unused [expr {[dict exists $idle $name] ? [dict get $idle $name] : 0}]
  set timed [lmap pin $members {expr {[dict exists $slack $pin] ? $pin : [continue]}}]
  if {[llength $timed]} {
    lassign [worst $timed] worst_pin value
    set values [lmap member $timed {dict get $slack $member}]
    puts [format "%-10s %6d %6d %9.1f %9.1f  %s" $name [llength $timed] $unused $value \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [get_full_name $worst_pin]]
  } else {
    puts [format "%-10s %6d %6d %9s %9s" $name 0 $unused - -]
  }
}

# limits
result [expr {![llength $untimed]}] timed_$corner \
  [format "%d of %d macro data pins in use on a timed path%s" \
    [expr {[dict size $slack]}] [expr {[dict size $slack] + [llength $untimed]}] \
    [expr {[llength $untimed] ? ", first untimed [lindex $untimed 0]" : ""}]]

foreach {item ends members} [list flop_to_macro_$corner $paths_in $input_pins macro_to_flop_$corner $paths_out $output_pins] {
  set timed [lmap pin $members {expr {[dict exists $slack $pin] ? $pin : [continue]}}]
  if {![llength $ends] || ![llength $timed]} {
    result 0 $item "no path found"
    continue
  }
  set negative [llength [lmap path $ends {expr {[lindex $path 0] < 0 ? $path : [continue]}}]]
  lassign [lindex [lsort -real -index 0 $ends] 0] worst_slack start end
  set reach [expr {$item eq "flop_to_macro_$corner" ? "into [llength $timed] pins" : "from [llength $timed] pins into $flops_out flops"}]
  result [expr {$negative == 0}] $item \
    [format "%d paths %s, %d negative, worst %.1f ps from %s to %s" [llength $ends] $reach $negative \
      $worst_slack $start $end]
}

} message]} {
  result 0 run "the check could not run to the end: $message"
}

puts [expr {$failures ? "FAIL" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
