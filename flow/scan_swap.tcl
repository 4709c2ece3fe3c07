set db [ord::get_db]
set block [ord::get_db_block]

# scan enable
# Follow a port buffer if one was put in already, so the port keeps a single load.
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [lmap iterm [$scan_enable getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
if {[llength $loads] == 1} {
    set first [[lindex $loads 0] getInst]
    if {[string match BUF* [[$first getMaster] getName]]} {
        set scan_enable [[$first findITerm Y] getNet]
    }
}

# flop swap
# DFFHQNx1 to x3 and SDFHx1 to x3 both drive QN with the inverse of the captured
# value, so the swap keeps the register's polarity. SI stays open until the chains
# are stitched, because one tie net to every flop would pull the first placement
# together.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_(ASAP7_75t_(?:R|L|SL))$} $master_name -> size suffix]} continue
    set scan_master [$db findMaster SDFHx${size}_$suffix]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDFHx${size}_$suffix in the libraries"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}

# check
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
        error "scan_swap: [$inst getName] is a $master_name, which has no scan twin here"
    }
}
puts "scan_swap: $swapped flip-flops now have a scan input, enabled by [$scan_enable getName]"
