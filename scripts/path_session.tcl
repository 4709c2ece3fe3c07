# layout, one corner and its parasitics
suppress_message STA 1212
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}

# Sign-off reads its own copies of the sequential libraries, whose clock gate
# arcs carry no condition. The copies move the mean clock arrival and with it
# the register that the port budgets refer to, so where CHECK_LIBERTY_ROOT
# holds them they are read in place of the kit's.
set copies ""
if {[info exists ::env(CHECK_LIBERTY_ROOT)] && $::env(CHECK_LIBERTY_ROOT) ne ""} {
  set copies $::env(CHECK_LIBERTY_ROOT)
  if {![file isdirectory $copies]} {
    error "$copies is not a folder"
  }
}
set libraries "of the kit"
foreach lib $LIB_SLOW {
  if {$corner eq "ff"} {
    set lib [string map {_SS_ _FF_} $lib]
  }
  if {$copies ne "" && [file readable $copies$lib]} {
    set lib $copies$lib
    set libraries "with copies from $copies"
  }
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $spef

# Drivers without a load, such as the outputs of unused spares, have no
# parasitics in the file. Any other unannotated driver means the file is of
# another layout.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $text -> none partly]} {
  error "the parasitic annotation report could not be read"
}
set missing 0
foreach line [split $text \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  set net [expr {$driver ne "" ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
  if {$net in {"" NULL}} {
    continue
  }
  set ends [llength [get_pins -quiet -of_objects $net]]
  set db_net [sta::sta_to_db_net $net]
  if {$db_net ne "NULL"} {
    incr ends [llength [$db_net getBTerms]]
  }
  if {$ends > 1} {
    incr missing
  }
}
if {$missing || $partly} {
  error "$missing loaded drivers and $partly partly have no parasitics in $spef"
}

# constraints of the mode against the built tree
# The two clocks share no period, which the timer notes at every search.
suppress_message STA 1010
# SIGNOFF_MODE is set as the sign-off sessions set it, so that func.sdc holds
# scan_en low and the figures match the sign-off timing.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $root/constraints/$mode$SDC_SUFFIX.sdc
set_propagated_clock [all_clocks]
