set db [ord::get_db]
set block [ord::get_db_block]
set core_chains 15
set apb_chain 15

# The procedures share the flop table by namespace, since this file may be
# sourced inside another procedure.
namespace eval scan_chain {
    variable flops {}
}

proc scan_chain::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_chain::input_port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1} {
        set first [[lindex $loads 0] getInst]
        if {[string match BUF* [[$first getMaster] getName]]} {
            return [[$first findITerm Y] getNet]
        }
    }
    return $net
}

# clock domains
# Trace each flop's clock back through clock gates and buffers to its port.
proc scan_chain::clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [scan_chain::driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set port [scan_chain::clock_port [[$inst findITerm CLK] getNet]]
        if {$port ni {core_clk apb_clk}} {
            error "scan_stitch: the clock of [$inst getName] comes from no clock port"
        }
        dict set scan_chain::flops $inst $port
    }
}
set flops $scan_chain::flops

# synchronizer first stages
# A flop that takes a signal of the other clock or a reset pin within two gates,
# buffers and inverters aside, may be the first stage of a synchronizer. None of
# them ends a chain, because a scan output behind a first stage would be a second
# reader of a signal that is still settling.
proc scan_chain::is_gate {inst} {
    variable flops
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![dict exists $flops $inst]
                  && ![string match ICG* [$master getName]] && ![string match TIE* [$master getName]]}]
}

proc scan_chain::gate_depth {inst} {
    expr {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] ? 0 : 1}
}

proc scan_chain::flops_fed_by {net depth} {
    variable flops
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $flops $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        } elseif {[is_gate $inst] && $depth >= [gate_depth $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[flops_fed_by [$output getNet] [expr {$depth - [gate_depth $inst]}]]
                }
            }
        }
    }
    return $found
}

proc scan_chain::flops_feeding {net depth} {
    variable flops
    set driver [scan_chain::driver_of $net]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    if {[dict exists $flops $inst]} {
        return [list $inst]
    }
    set found {}
    if {[is_gate $inst] && $depth >= [gate_depth $inst]} {
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend found {*}[flops_feeding [$input getNet] [expr {$depth - [gate_depth $inst]}]]
            }
        }
    }
    return $found
}

set first_stages {}
foreach reset_pin {core_rst_n apb_rst_n} {
    foreach inst [scan_chain::flops_fed_by [[$block findBTerm $reset_pin] getNet] 2] {
        dict set first_stages $inst 1
    }
}
dict for {inst port} $flops {
    if {$port ne "apb_clk"} continue
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL"} {
        foreach reader [scan_chain::flops_fed_by $output 2] {
            if {[dict get $flops $reader] ne $port} {
                dict set first_stages $reader 1
            }
        }
    }
    foreach source [scan_chain::flops_feeding [[$inst findITerm D] getNet] 2] {
        if {[dict get $flops $source] ne $port} {
            dict set first_stages $inst 1
        }
    }
}

# chain order
# Core flops are cut into stripes of equal count from west to east, one chain each.
# A chain runs down the west half of its stripe and back up the east half, so both
# of its ends lie at the north edge beside the scan ports.
proc scan_chain::u_order {members} {
    set by_x [lsort -integer -index 1 $members]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $by_x $half end]]
    return [lmap member [concat $west $east] { lindex $member 0 }]
}

proc scan_chain::located {insts} {
    lmap inst $insts { list $inst {*}[$inst getLocation] }
}

set core_flops [lsort -integer -index 1 [scan_chain::located [dict keys [dict filter $flops value core_clk]]]]
set apb_flops [scan_chain::located [dict keys [dict filter $flops value apb_clk]]]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set start [expr {$chain * $count / $core_chains}]
    set end [expr {($chain + 1) * $count / $core_chains - 1}]
    dict set chains $chain [scan_chain::u_order [lrange $core_flops $start $end]]
}
dict set chains $apb_chain [scan_chain::u_order $apb_flops]

# chain ends
dict for {chain members} $chains {
    if {![llength $members]} {
        error "scan_stitch: chain $chain has no flops"
    }
    for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
        if {![dict exists $first_stages [lindex $members $last]]} break
    }
    if {$last < 0} {
        error "scan_stitch: chain $chain holds only synchronizer first stages"
    }
    set tail [lindex $members $last]
    dict set chains $chain [concat [lreplace $members $last $last] [list $tail]]
}

# stitching
proc scan_chain::is_tied {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set master_name [[[$driver getInst] getMaster] getName]
        if {[string match TIE* $master_name]} {
            return 1
        }
        if {![string match BUF* $master_name]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc scan_chain::sweep {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [llength [$net getITerms]] > 1} {
            return
        }
        set inst [$driver getInst]
        set next NULL
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

set new_nets 0
dict for {chain members} $chains {
    set previous [scan_chain::input_port_net "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[incr new_nets]"]
            $output connect $previous
        }
    }

    # The RTL ties every scan output low. The last flop takes over the buffer in
    # front of the port, and the tie and buffers left without loads are removed.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [scan_chain::driver_of $port_net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan_stitch: scan_out\[$chain\] has no buffer in front of it"
    }
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    if {![scan_chain::is_tied $tie_net]} {
        error "scan_stitch: scan_out\[$chain\] is driven by logic, not by a tie"
    }
    $buffer_input connect $previous
    scan_chain::sweep $tie_net
}

# check
set open 0
dict for {inst port} $flops {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        incr open
    }
}
if {$open} {
    error "scan_stitch: $open flops have no scan input"
}
puts "scan_stitch: [dict size $first_stages] flops that may be synchronizer first stages end no chain"
dict for {chain members} $chains {
    puts [format "scan_stitch: chain %2d on %s, %5d flops, ends at %s" $chain \
        [dict get $flops [lindex $members 0]] [llength $members] [[lindex $members end] getName]]
}
