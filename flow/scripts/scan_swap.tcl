# Scan flops and chains for rpe

# SDFHx1 has only QN, like DFFHQN*, and its QN follows D with SE low, so the
# swap keeps the function and each chain inverts at every stage.
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_master [$db findMaster $::scan_cell]
    set inverter_master [$db findMaster INVx1_ASAP7_75t_[vt_tag [lindex $::vt_list 0]]]
    set scan_enable [[$block findBTerm scan_en] getNet]

    set swapped 0
    set unknown {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq $::scan_cell || ![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
        if {![regexp {^DFFHQN?x\d+_} $master]} {
            lappend unknown "[$inst getName] ($master)"
            continue
        }

        set name [$inst getName]
        set data [[$inst findITerm D] getNet]
        set clock [[$inst findITerm CLK] getNet]
        set inverted_output [$inst findITerm QN]
        if {$inverted_output ne "NULL"} {
            set output [$inverted_output getNet]
        } else {
            set output [[$inst findITerm Q] getNet]
        }
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $scan_master $name]
        [$flop findITerm D] connect $data
        [$flop findITerm CLK] connect $clock
        [$flop findITerm SE] connect $scan_enable

        # a flop with Q gets an inverter behind the new QN
        if {$inverted_output ne "NULL"} {
            if {$output ne "NULL"} { [$flop findITerm QN] connect $output }
        } elseif {$output ne "NULL"} {
            set inverted [odb::dbNet_create $block ${name}_qn]
            [$flop findITerm QN] connect $inverted
            set inverter [odb::dbInst_create $block $inverter_master ${name}_q]
            [$inverter findITerm A] connect $inverted
            [$inverter findITerm Y] connect $output
        }
        incr swapped
    }
    if {[llength $unknown]} {
        error "no scan twin for: [join $unknown {, }]"
    }
    puts "scan swap: $swapped flops"
    return $swapped
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# The flop whose D follows a first stage's output, through buffers and inverters
proc second_stage {flop} {
    set net [[$flop findITerm QN] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $flop || ![$iterm isInputSignal]} continue
            if {[[$inst getMaster] getName] eq $::scan_cell && [[$iterm getMTerm] getName] eq "D"} {
                return $inst
            }
            set output [$inst findITerm Y]
            if {$output ne "NULL"} { set next [$output getNet] }
        }
        set net $next
    }
    error "[$flop getName]: no second stage found"
}

# Serpentine through a strip: down its west half and back up its east half,
# so a chain starts and ends at the north edge.
proc serpentine {units} {
    set by_x [lsort -real -index 1 $units]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up [lsort -real -increasing -index 2 [lrange $by_x $half end]]
    return [concat $down $up]
}

# Each unit is {flops x y}; strips hold equal flop counts, west to east.
proc split_strips {units count} {
    set total 0
    foreach unit $units { incr total [llength [lindex $unit 0]] }
    set strips {}
    set strip {}
    set filled 0
    set index 1
    foreach unit [lsort -real -index 1 $units] {
        lappend strip $unit
        incr filled [llength [lindex $unit 0]]
        if {$index < $count && $filled >= $index * $total / double($count)} {
            lappend strips $strip
            set strip {}
            incr index
        }
    }
    lappend strips $strip
    return $strips
}

proc connect_chain {block chain flops} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
    }

    # scan_out keeps its port buffer, whose input moves from the tie net to the chain
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
        error "scan_out\[$chain\] has no driver to reconnect"
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
        # The port has no buffer of its own: the synthesized netlist drives it
        # from a constant, and buffer_ports leaves such a port alone. Once
        # synthesis's buffers are gone, the chain's last flop also drives
        # logic, so the port gets a buffer next to that flop, as a port buffer
        # would be, and the constant's cell goes.
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::buffer_cell] scan_out_buffer_$chain]
        set port_side [odb::dbNet_create $block scan_out_buffered_$chain]
        $bterm connect $port_side
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_side
        set last [lindex $flops end]
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
        if {[llength [$port_net getITerms]] == 1 && [llength [$port_net getBTerms]] == 0} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $port_net
        }
        return
    }
    set tie_net [$input getNet]
    $input connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

proc scan_stitch {} {
    set block [ord::get_db_block]
    set units [dict create clk {} pclk {}]
    set seconds {}
    set firsts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::scan_cell} continue
        if {[string match *first_stage* [$inst getName]]} {
            set second [second_stage $inst]
            lappend firsts $inst
            lappend seconds $second
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::scan_cell} continue
        if {$inst in $seconds} continue
        set root [clock_root [$inst findITerm CLK]]
        if {![dict exists $units $root]} {
            error "[$inst getName]: clock pin traces to '$root', not clk or pclk"
        }
        set flops [list $inst]
        set position [lsearch -exact $firsts $inst]
        if {$position >= 0} {
            set second [lindex $seconds $position]
            if {[clock_root [$second findITerm CLK]] ne $root} {
                error "[$inst getName]: synchronizer stages on different clocks"
            }
            lappend flops $second
        }
        lassign [$inst getLocation] x y
        dict lappend units $root [list $flops $x $y]
    }

    # chains 0 to 6 on clk in strips west to east, the last one on pclk
    set chains [split_strips [dict get $units clk] $::core_chains]
    lappend chains [dict get $units pclk]

    set lengths {}
    set chain 0
    foreach strip $chains {
        set flops {}
        foreach unit [serpentine $strip] {
            lappend flops {*}[lindex $unit 0]
        }
        connect_chain $block $chain $flops
        lappend lengths [llength $flops]
        incr chain
    }
    puts "scan chains: [join $lengths { }] flops"
    return $lengths
}
