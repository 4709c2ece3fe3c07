set failures 0
set hold_area_limit 7.0
set slvt_limit 35.0

proc result {status item text} {
  puts [format "%s %-14s %s" $status $item $text]
  if {$status eq "FAIL"} {
    incr ::failures
  }
}

proc check {ok item text} {
  result [expr {$ok ? "PASS" : "FAIL"}] $item $text
}

# Any error below, such as a missing file, ends the check as a failure.
if {[catch {

foreach name {CHECK_DEF PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file readable $::env(CHECK_DEF)]} {
  error "$::env(CHECK_DEF) cannot be read"
}
source [file normalize [file join [file dirname [info script]] .. flow settings.tcl]]

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# cells by kind
# Hold repair names its buffers hold<N>, so the name tells them apart from
# setup and clock buffers. Taps, fill, decaps, endcaps and macros are left out.
set cells 0
set cell_area 0.0
set macro_area 0.0
set hold_cells 0
set hold_area 0.0
set hold_masters [dict create]
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    error "[$master getName] is of no known threshold"
  }
  dict incr flavours $flavour
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [regsub {_ASAP7_75t_\w+$} [$master getName] {}]
  }
}
if {$cells == 0} {
  error "the layout holds no standard cells"
}

# hold buffers
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set masters [join [lmap {name count} [lsort -stride 2 -integer -index 1 -decreasing $hold_masters] {list $name $count}] ", "]
check [expr {$hold_share < $hold_area_limit}] hold_buffers \
  [format "%d buffers, %.1f of %.1f um2 of cell area, %.2f%% (limit under %.0f%%)%s" $hold_cells $hold_area \
    $cell_area $hold_share $hold_area_limit [expr {$hold_cells ? ", $masters" : ""}]]

# threshold mix
set slvt_share [expr {100.0 * [dict get $flavours SL] / $cells}]
check [expr {$slvt_share <= $slvt_limit}] slvt \
  [format "%d of %d cells, %.1f%% (limit %.0f%%), with RVT %d and LVT %d" [dict get $flavours SL] $cells \
    $slvt_share $slvt_limit [dict get $flavours R] [dict get $flavours L]]

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
result INFO utilization [format "%.1f%% of a %.1f um2 core (cells %.1f%% of the core outside the macros)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
result INFO aspect [format "%.3f, die %.3f x %.3f um" [expr {double([$die dx]) / [$die dy]}] \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

} message]} {
  result FAIL run "the check could not run to the end: $message"
}

puts [expr {$failures ? "FAIL" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
