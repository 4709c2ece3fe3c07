source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
set_thread_count $THREAD_COUNT

set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set kind $::env(VIEW_KIND)
set top $::env(TOP)
file mkdir $views

# one corner a session
# With several corners loaded, a fast view takes the slow clock-to-output
# delays and hides hold misses at the top.
read_db $results/final.odb
if {$kind eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/${top}.lef
  exit
}
set corner_tag [dict get {ss _SS_ tt _TT_ ff _FF_} $corner]
foreach lib $LIB_SLOW {
  read_liberty [string map [list _SS_ $corner_tag] $lib]
}
source $SET_RC_TCL

# constraints
# The timing views are written without the input drivers, because the top
# times its own drivers and the driver's delay would enter every arc.
set sdc_text [read [set file [open $::env(SDC_FILE)]]]
close $file
if {$kind eq "liberty"} {
  set kept {}
  foreach line [split $sdc_text "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      lappend kept $line
    }
  }
  set sdc_text [join $kept "\n"]
}
set sdc_copy $views/${mode}_${kind}_${corner}.read.sdc
set file [open $sdc_copy w]
puts $file $sdc_text
close $file
set ::clock_tree_built 1
read_sdc $sdc_copy
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
file delete $sdc_copy

# timer settings of the place-and-route tool, from the make include
if {[info exists ::env(VIEW_TIMER_TCL)] && $::env(VIEW_TIMER_TCL) ne ""} {
  source $::env(VIEW_TIMER_TCL)
}

# views
switch $kind {
  liberty {
    read_spef $results/final.spef
    write_timing_model -library_name ${top}_${mode}_${corner} $views/${top}_${mode}_${corner}.lib
  }
  sdc {
    write_sdc -no_timestamp $views/${top}_${mode}.sdc
  }
}
