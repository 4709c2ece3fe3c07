source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREAD_COUNT

read_db $::env(SPARE_REGIONS_DB)
foreach lib $LIB_SLOW {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS

# first placement, as the placement stage starts
global_placement -timing_driven -density $PLACE_DENSITY

# mean place of each class's end registers
set file [open $::env(SPARE_REGIONS_OUT) w]
foreach pattern $SPARE_CLASS_REGISTERS {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "spare_regions: no register matches $pattern"
  }
  puts $file [list $pattern $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
close $file
