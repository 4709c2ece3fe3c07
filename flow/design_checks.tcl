set problems {}
sta::with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
}
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  lappend problems "timing setup is not clean"
}

set core [[ord::get_db_block] getCoreArea]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro [$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "macro [$inst getName] is not fixed"
  }
  lappend macros $inst
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set one [$first getBBox]
    set two [$second getBBox]
    if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
      lappend problems "macros [$first getName] and [$second getName] overlap"
    }
  }
}

foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 20] {
    puts "ERROR: $problem"
  }
  error "[llength $problems] design problems after placement"
}
