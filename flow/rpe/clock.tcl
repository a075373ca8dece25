# rpe clock tree

source flow/rpe/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/timing.tcl

open_corner_stage place
read_checked_sdc flow/rpe/rpe_func.sdc
set_parasitic_model
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set_dont_use $dont_use_cells

# The platform's clock wire estimate (51 ohm/um) is far above M5's 19 ohm/um,
# which the tree is routed on.
set_wire_rc -clock -layer M5

# Port buffers at their pins. Global placement drew some toward their loads,
# up to 76 um away (axi_wready), and the port net then carried that wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    set width [[$buffer getMaster] getWidth]
    set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y - $row_step / 2, [$core yMin]), [$core yMax] - $row_step)}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_step * $site_step}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_step * $row_step}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffers $bterm $buffer
}

# Output registers beside their port buffers. The scan flop has only QN, and
# the inverter after it drove the wire to the pin, so it moves to D: the
# register then holds the inverse of its RTL value, and QN, which is the RTL
# value, drives the port buffer. The scan path (SI to QN) is unchanged.
set index 0
foreach {bterm buffer} $port_buffers {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set input [$buffer findITerm A]
    set net [$input getNet]
    set chain {}
    set nets [list $net]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [llength [$net getITerms]] == 2
           && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
        lappend nets $net
        set driver [$net getFirstOutput]
    }
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
    set inverter [$driver getInst]
    if {![string match INV* [[$inverter getMaster] getName]]} continue
    set stored [[$inverter findITerm A] getNet]
    set source [$stored getFirstOutput]
    if {$source eq "NULL" || [[[$source getInst] getMaster] getName] ne $scan_cell} continue
    set register [$source getInst]
    set functional 0
    foreach load [$stored getITerms] {
        if {$load ne $source && [$load getInst] ne $inverter && [[$load getMTerm] getName] ne "SI"} {
            set functional 1
        }
    }
    if {$functional} continue

    set data_input [$register findITerm D]
    set data [$data_input getNet]
    set inverse [odb::dbNet_create $block inverse_data_$index]
    foreach pin {A Y} {
        [$inverter findITerm $pin] disconnect
    }
    $data_input disconnect
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $inverse
    $data_input connect $inverse
    $input disconnect
    $input connect $stored
    foreach cell $chain {
        odb::dbInst_destroy $cell
    }
    foreach dead $nets {
        odb::dbNet_destroy $dead
    }

    # inward from the buffer: register, then inverter
    lassign [$buffer getLocation] x y
    set register_width [[$register getMaster] getWidth]
    set inverter_width [[$inverter getMaster] getWidth]
    if {$x - [$core xMin] < [$core xMax] - $x} {
        set register_x [expr {$x + [[$buffer getMaster] getWidth]}]
        set inverter_x [expr {$register_x + $register_width}]
    } else {
        set register_x [expr {$x - $register_width}]
        set inverter_x [expr {$register_x - $inverter_width}]
    }
    if {[$core yMax] - $y < min($x - [$core xMin], [$core xMax] - $x)} {
        set register_x $x
        set inverter_x [expr {$x + $register_width}]
        set y [expr {$y - $row_step}]
    }
    $register setLocation $register_x $y
    $inverter setLocation $inverter_x $y
    incr index
}
puts "output registers moved to their port buffers: $index"

# Port-path clock gates whose registers spread over the block, such as the
# spill packer's head and spare lines along the west edge, get a clone for
# each cluster of registers. The gated tree then spans one cluster, which
# it can build without the long branches that left those registers 100 ps
# behind the ungated ones.
proc split_cluster {points span} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span || [llength $points] < 2} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width > $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_cluster [lrange $sorted 0 $half-1] $span] [split_cluster [lrange $sorted $half end] $span]]
}

set port_register_names {}
dict for {interface entry} [port_registers] {
    foreach cell [lindex $entry 1] {
        dict set port_register_names [[sta::sta_to_db_inst $cell] getName] 1
    }
}
set span [expr {round(40.0 * $dbu)}]
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set points {}
    set on_port_path 0
    foreach sink [$gated getITerms] {
        if {[$sink isOutputSignal]} continue
        lassign [[$sink getInst] getLocation] x y
        lappend points [list $x $y $sink]
        if {[dict exists $port_register_names [[$sink getInst] getName]]} {
            set on_port_path 1
        }
    }
    if {!$on_port_path} continue
    set clusters [split_cluster $points $span]
    if {[llength $clusters] < 2} continue
    set part 0
    foreach cluster [lrange $clusters 1 end] {
        incr part
        set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_cluster_$part]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set clone_net [odb::dbNet_create $block [$gated getName]_cluster_$part]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        set x_sum 0
        set y_sum 0
        foreach point $cluster {
            lassign $point x y sink
            $sink disconnect
            $sink connect $clone_net
            incr x_sum $x
            incr y_sum $y
        }
        set x [expr {$x_sum / [llength $cluster]}]
        set y [expr {$y_sum / [llength $cluster]}]
        $clone setLocation [expr {[$core xMin] + ($x - [$core xMin]) / $site_step * $site_step}] \
            [expr {[$core yMin] + ($y - [$core yMin]) / $row_step * $row_step}]
        $clone setPlacementStatus PLACED
    }
    # the gate itself serves the first cluster, from its middle
    set first [lindex $clusters 0]
    set x [expr {[tcl::mathop::+ {*}[lmap point $first {lindex $point 0}]] / [llength $first]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $first {lindex $point 1}]] / [llength $first]}]
    $gate setLocation [expr {[$core xMin] + ($x - [$core xMin]) / $site_step * $site_step}] \
        [expr {[$core yMin] + ($y - [$core yMin]) / $row_step * $row_step}]
    puts "[$gate getName]: [llength $points] registers in [llength $clusters] clusters"
}
detailed_placement

# Sign-off holds clock pins to 60 ps at the typical corner. Building to that
# at the slow corner leaves the typical slew well inside it.
set clock_slew_limit 60
set_max_transition -clock_path $clock_slew_limit [all_clocks]

# Functional mode holds scan_en and test_mode by case analysis, so no repair
# has touched their nets, and scan_en still reaches every flop from one
# buffer. Shift mode times both, so they are repaired with the case lifted.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports

# The clock net that a net hangs from, through buffers but not through clock gates
proc tree_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return [$net getName]
}

# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the flops, so their clock pins leave the net until the tree stands.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
            lappend macro_clocks [list $iterm [tree_root [$iterm getNet]]]
            $iterm disconnect
        }
    }
}

# Leaves are held to 20 registers within 25 um. The automatic clusters of
# 50 um left the writeback's gated trees with 85 um of sink wire and 145 ps
# of slew.
set clock_vt [vt_tag [lindex $vt_list 0]]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$clock_vt \
    -buf_list [list BUFx4_ASAP7_75t_$clock_vt BUFx6f_ASAP7_75t_$clock_vt BUFx12_ASAP7_75t_$clock_vt] \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 \
    -balance_levels -repair_clock_nets

# A macro clock pin loads 25 fF, as much as a leaf's flops together, so each
# macro clock pin gets a clock buffer of its own beside it. The buffers hang
# from the net above the leaf buffer of the nearest register on the same
# ungated clock, so the macro is clocked at the level of its neighbours. One
# buffer for both clock pins of a register file (50 fF) gave 64 to 65 ps of
# slew at its output at SS, over the clock-path limit.
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_cell} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    lappend leaves [list [$inst getLocation] $net]
}
set macro_pins [dict create]
foreach macro_clock $macro_clocks {
    lassign $macro_clock iterm root
    dict lappend macro_pins [[$iterm getInst] getName] $macro_clock
}
set macro_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$clock_vt]
set dbu [$block getDbUnitsPerMicron]
set root_of [dict create]
set index 0
dict for {macro pins} $macro_pins {
    lassign [lindex $pins 0] iterm root
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [$inst getLocation] x y
    }

    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf location net
        lassign $location leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance >= $best_distance} continue
        set name [$net getName]
        if {![dict exists $root_of $name]} {
            dict set root_of $name [tree_root $net]
        }
        if {[dict get $root_of $name] ne $root} continue
        set best $net
        set best_distance $distance
    }
    if {$best eq ""} {
        error "no leaf of $root for $macro"
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]

    # beside the pin edge, outside the halo
    set box [$inst getBBox]
    set gap [expr {round(($macro_halo + 0.5) * $dbu)}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set buffer_x [expr {[$box xMin] - $gap - [$macro_buffer_master getWidth]}]
    } else {
        set buffer_x [expr {[$box xMax] + $gap}]
    }

    foreach pin $pins {
        set pin_iterm [lindex $pin 0]
        lassign [$pin_iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            set pin_y $y
        }
        set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
        set clock_net [odb::dbNet_create $block macro_clock_$index]
        $clock_net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $clock_net
        $pin_iterm connect $clock_net
        $buffer setLocation $buffer_x $pin_y
        $buffer setPlacementStatus PLACED
        puts "$macro/[[$pin_iterm getMTerm] getName] on [$buffer getName], from [$parent getName]"
        incr index
    }
}
detailed_placement

# Port budgets follow the built tree, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_checked_sdc flow/rpe/rpe_func.sdc
set_propagated_clock [all_clocks]
set_max_transition -clock_path $clock_slew_limit [all_clocks]

# Some gated trees span the whole block width (the writeback's line buffers
# follow the lanes), and their upper nets reached 120 ps of slew at 100 um.
# Clock wires over 50 um are therefore buffered.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 50

# electrical and timing repair at both corners
repair_design
repair_timing -setup -repair_tns $repair_tns_percent -max_utilization 70

# The fast corner sees the least delay, and the macros' typical-only views
# want 50 ps of hold at their inputs, so hold is repaired with margin there.
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -max_utilization 70 -max_buffer_percent 30

# detailed placement
detailed_placement
check_placement -verbose -report_file_name $build_dir/cts_check.rpt

# reports
estimate_parasitics -placement
report_stage cts
report_design_area

save_stage cts
report_corners cts placement
