proc read_pin_order {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend names $line
  }
  close $file
  return $names
}

proc port_bits {base} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list 0 $name]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> stem index] && $stem eq $base} {
      lappend bits [list $index $name]
    }
  }
  if {$bits eq ""} {
    error "no port named $base"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc on_track {layer_name x} {
  lassign [track_pattern $layer_name X] origin step
  return [expr {$origin + round(double($x - $origin) / $step) * $step}]
}

proc min_width {layer_name} {
  return [[$::tech findLayer $layer_name] getWidth]
}

# Pins alternate between the two vertical layers, so neighbours on one
# layer stand two places apart.
proc place_edge_pins {names xs first_layer edge} {
  set length [um $::IO_PIN_LENGTH]
  set y [expr {$edge eq "south" ? $length / 2.0 : $::die_height - $length / 2.0}]
  set last_x [dict create]
  set index $first_layer
  foreach name $names x $xs {
    set layer [lindex $::IO_LAYERS [expr {$index % 2}]]
    incr index
    set x [on_track $layer $x]
    lassign [track_pattern $layer X] origin step
    if {[dict exists $last_x $layer] && $x - [dict get $last_x $layer] < 2 * $step} {
      error "pin $name on $layer is closer than two tracks to its neighbour"
    }
    dict set last_x $layer $x
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {double($x) / $::dbu}] [expr {$y / $::dbu}]] \
      -pin_size [list [expr {double([min_width $layer]) / $::dbu}] $::IO_PIN_LENGTH]
  }
}

# south edge, in the frozen order, core_clk at the midpoint
set south_pins [read_pin_order $SOUTH_PIN_ORDER]
set clock_index [lsearch -exact $south_pins core_clk]
if {$clock_index < 0} {
  error "core_clk is missing from $SOUTH_PIN_ORDER"
}
set middle [expr {$die_width / 2}]
set west_pins [lrange $south_pins 0 [expr {$clock_index - 1}]]
set east_pins [lrange $south_pins [expr {$clock_index + 1}] end]
set west_pitch [expr {double($middle - $core_x0) / [llength $west_pins]}]
set east_pitch [expr {double($core_x1 - $middle) / [llength $east_pins]}]
set xs {}
for {set index [llength $west_pins]} {$index > 0} {incr index -1} {
  lappend xs [expr {$middle - $index * $west_pitch}]
}
lappend xs $middle
for {set index 1} {$index <= [llength $east_pins]} {incr index} {
  lappend xs [expr {$middle + $index * $east_pitch}]
}
set first_layer [expr {([lsearch -exact $IO_LAYERS $IO_CLOCK_LAYER] - $clock_index) % 2}]
place_edge_pins $south_pins $xs $first_layer south
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
if {([$clock_box xMin] + [$clock_box xMax]) / 2 != $middle} {
  error "core_clk is not at the midpoint of the south edge"
}

# north edge
# APB, scan_en and the apb_clk chain sit over the centre between the groups.
# The core_clk chains are cut into stripes of flops from west to east and
# both of their ends lie at the north edge, so each chain's ports sit over
# its stripe.
set apb_chain $SCAN_CORE_CHAINS
set centre_pins [list "scan_in\[$apb_chain\]"]
foreach base $NORTH_PIN_ORDER {
  lappend centre_pins {*}[port_bits $base]
}
lappend centre_pins "scan_out\[$apb_chain\]"
set wanted {}
set step [expr {double($centre_x1 - $centre_x0) / ([llength $centre_pins] + 1)}]
for {set index 0} {$index < [llength $centre_pins]} {incr index} {
  lappend wanted [list [expr {$centre_x0 + ($index + 1) * $step}] [lindex $centre_pins $index]]
}
set pitch [um $NORTH_PIN_PITCH]
set stripe [expr {double($core_x1 - $core_x0) / $SCAN_CORE_CHAINS}]
for {set chain 0} {$chain < $SCAN_CORE_CHAINS} {incr chain} {
  set x [expr {$core_x0 + ($chain + 0.5) * $stripe}]
  lappend wanted [list [expr {$x - $pitch / 2.0}] "scan_in\[$chain\]"]
  lappend wanted [list [expr {$x + $pitch / 2.0}] "scan_out\[$chain\]"]
}

# spread to the pitch, first eastwards, then back within the core
set wanted [lsort -real -index 0 $wanted]
set xs [lmap pin $wanted {lindex $pin 0}]
for {set index 1} {$index < [llength $xs]} {incr index} {
  lset xs $index [expr {max([lindex $xs $index], [lindex $xs $index-1] + $pitch)}]
}
lset xs end [expr {min([lindex $xs end], $core_x1)}]
for {set index [expr {[llength $xs] - 2}]} {$index >= 0} {incr index -1} {
  lset xs $index [expr {min([lindex $xs $index], [lindex $xs $index+1] - $pitch)}]
}
set north_pins [lmap pin $wanted {lindex $pin 1}]
place_edge_pins $north_pins $xs 0 north

# every signal port on exactly one edge
set placed [concat $south_pins $north_pins]
if {[llength [lsort -unique $placed]] != [llength $placed]} {
  error "a port appears twice in the pin order"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place on an edge"
  }
}
foreach name $placed {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin order names $name, which is no port"
  }
}
