# rpe global route

source flow/rpe/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/timing.tcl

open_corner_session cts SS placement

# Mirroring runs here on the database as read, not at the end of the clock
# tree stage. There, after the stage's repairs and legalization in the same
# session, it mirrored 28,467 or 28,468 cells from run to run on equal input,
# and the stages after it differed. Read back from a file, the same database
# gave the same result six times out of six at one and at eight threads.
optimize_mirroring

# The detailed router's misses sit on M2 and M3 (eolKeepOut, spacing and
# shorts at the cell pins) while M7 carries almost nothing, so the lower
# layers are derated harder to lift the longer nets. M6 keeps most of its
# tracks for the two read buses that cross the staging columns.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-$max_signal_layer 0.1

# global route, which stops on any overflow
global_route -congestion_iterations 100 -congestion_report_file $build_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# A clock buffer driving some sinks of a net from a net of its own, placed
# at the given point (in database units)
proc buffer_sinks_at {net sinks master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set buffered [odb::dbNet_create $block ${name}_net]
    $buffered setSigType CLOCK
    foreach sink $sinks {
        $sink disconnect
        $sink connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# A clock buffer at the middle of some sinks of a net, driving them from a net of its own
proc buffer_sinks {net sinks master name} {
    set x_sum 0
    set y_sum 0
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
    }
    buffer_sinks_at $net $sinks $master $name [expr {$x_sum / [llength $sinks]}] [expr {$y_sum / [llength $sinks]}]
}

# Every pin of the clock tree over the clock-path limit at SS, less a margin, is repaired,
# as sign-off's clock-tree check reads them all: register, clock gate and
# macro clock pins, and the pins of the tree's buffers and inverters. The
# tree was built on placement estimates, and the global routes gave the two
# line gates of the fill unpacker 94 ps at 40 um from their leaf buffer; on
# the port repair run's layout, five leaf buffer inputs on one upper net
# read 82 to 92 ps after routing, 82 to 90 ps on these global routes, and
# the pclk root buffers 64 ps behind 26 um of wire from the port.
#
# - The slow inputs of one net get a buffer that drives them from a net of
#   their own, halfway between the net's driver and their middle, so that
#   it splits the wire: for one far sink at its middle, the wire would
#   stay as long and as slow. On a net that a port drives, the buffer goes
#   at the port's pin.
# - A buffer whose own output is over the limit is made a BUFx24 at its Vt,
#   and its loads are left to that.
#
# A moved late branch can load a leaf again (88 ps on the fill unpacker's
# gates), so this runs once more after the port registers are balanced. The
# buffers go in by odb, since insert_buffer stops with a floating point
# exception on these nets.
proc buffer_slow_clock_pins {limit master prefix} {
    set block [ord::get_db_block]
    set slow {}
    set slow_drivers {}
    set left {}
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin] || [get_property $pin slew_max] <= $limit} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            lappend left [get_full_name $pin]
        } elseif {[$iterm isOutputSignal]} {
            lappend slow_drivers $iterm
        } else {
            dict lappend slow [[$iterm getNet] getName] $iterm
        }
    }
    global_route -start_incremental
    set resized 0
    set driven_nets {}
    foreach iterm $slow_drivers {
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $name -> vt] || [string match BUFx24_* $name]} {
            lappend left "[$inst getName]/[[$iterm getMTerm] getName] ($name)"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_$vt]
        lappend driven_nets [[$iterm getNet] getName]
        incr resized
    }
    set index 0
    dict for {name sinks} $slow {
        if {$name in $driven_nets} continue
        set net [$block findNet $name]
        set x_sum 0
        set y_sum 0
        foreach sink $sinks {
            lassign [[$sink getInst] getLocation] x y
            incr x_sum $x
            incr y_sum $y
        }
        set x [expr {$x_sum / [llength $sinks]}]
        set y [expr {$y_sum / [llength $sinks]}]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set x [expr {($x + $driver_x) / 2}]
            set y [expr {($y + $driver_y) / 2}]
        } elseif {[llength [$net getBTerms]]} {
            lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
        }
        buffer_sinks_at $net $sinks $master ${prefix}_$index $x $y
        incr index
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $::build_dir/grt_delay_congestion.rpt
    estimate_parasitics -global_routing
    puts "clock nets with input pins over $limit ps buffered: $index, buffers made BUFx24: $resized"
    foreach text $left {
        puts "clock pin over $limit ps left: $text"
    }
}

# The repair aims 5 ps under the limit: from these global routes to the
# routed layout, a repair buffer's input on a clock net went from 64.3 to
# 67.7 ps in the port repair run.
set clock_slew_limit 60
set clock_slew_margin 5
set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_[vt_tag [lindex $vt_list 0]]]
buffer_slow_clock_pins [expr {$clock_slew_limit - $clock_slew_margin}] $clock_master clock_slew

# Sign-off holds the port registers to the mean clock arrival of all the
# clock's registers (mean_clock_arrival), not to their own mean. On the routed
# layout of the four-round flow that was 349.5 ps at SS, while the port
# registers lay from 364.7 to 406.4 ps. Most late port registers sit below a
# delay buffer that the tree builder put above a gate clone. A branch right
# below such a buffer is hung from the buffer's input when its port registers
# lie later than the mean by more than half the buffer's delay, and none of
# them then falls early.
proc branch_registers {net latencies} {
    set found {}
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            if {[string match ICG* $master] && [[$sink getMTerm] getName] ne "CLK"} continue
            set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            if {[$output getNet] ne "NULL"} {
                set found [concat $found [branch_registers [$output getNet] $latencies]]
            }
        } elseif {[dict exists $latencies [$inst getName]]} {
            lappend found [dict get $latencies [$inst getName]]
        }
    }
    return $found
}

set block [ord::get_db_block]
set early_limit 12.0
set latencies {}
dict for {interface entry} [port_registers] {
    lassign $entry clock registers
    if {$clock ne "clk"} continue
    foreach cell $registers {
        dict set latencies [[sta::sta_to_db_inst $cell] getName] [register_latency $cell]
    }
}
set mean [mean_clock_arrival clk]
set moves {}
foreach delay_buffer [$block getInsts] {
    if {![string match delaybuf_* [$delay_buffer getName]]} continue
    set input [$delay_buffer findITerm A]
    set output [$delay_buffer findITerm Y]
    set name [$delay_buffer getName]
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    foreach sink [[$output getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        set branch [$sink getInst]
        set branch_output [$branch findITerm [expr {[string match ICG* [[$branch getMaster] getName]] ? "GCLK" : "Y"}]]
        if {$branch_output eq "NULL" || [$branch_output getNet] eq "NULL"} continue
        set values [branch_registers [$branch_output getNet] $latencies]
        if {![llength $values]} continue
        if {[tcl::mathfunc::min {*}$values] - $delay > $mean - $early_limit
            && [tcl::mathfunc::min {*}$values] > $mean + $delay / 2} {
            lappend moves $sink [$input getNet]
        }
    }
}
puts [format "late branches moved above their delay buffer: %d, mean clock arrival %.1f ps" [expr {[llength $moves] / 2}] $mean]
global_route -start_incremental
foreach {sink net} $moves {
    $sink disconnect
    $sink connect $net
}
global_route -end_incremental -congestion_report_file $build_dir/grt_delay_congestion.rpt
estimate_parasitics -global_routing

# Leaves whose port registers are clocked well ahead of the mean clock
# arrival get a buffer between the leaf buffer and all its sinks. The tree
# builder balanced them on placement estimates, and the global routes then
# spread them over 60 ps at SS. It ignores set_clock_latency, so this goes
# after it. Moving only the early registers to the new buffer would speed up
# the rest of the leaf by up to 28 ps, so the whole leaf is delayed. Up to
# four rounds are run.
set delay_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_[vt_tag [lindex $vt_list 0]]]
foreach round {1 2 3 4} {
    set leaves {}
    set latencies {}
    dict for {interface entry} [port_registers] {
        lassign $entry clock registers
        if {$clock ne "clk"} continue
        foreach cell $registers {
            set latency [register_latency $cell]
            set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
            dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $latency
            lappend latencies $latency
        }
    }
    set mean [mean_clock_arrival clk]
    set early {}
    dict for {net values} $leaves {
        if {[tcl::mathop::+ {*}$values] / [llength $values] < $mean - $early_limit} {
            lappend early $net
        }
    }
    puts [format "port leaf delay, round %d: %d leaf nets ahead of the mean clock arrival %.1f ps" $round [llength $early] $mean]
    if {![llength $early]} break

    global_route -start_incremental
    set index 0
    foreach name $early {
        set net [sta::sta_to_db_net [get_nets $name]]
        set driver [$net getFirstOutput]
        buffer_sinks $net [lsearch -all -inline -not -exact [$net getITerms] $driver] $delay_master port_delay_${round}_$index
        incr index
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/grt_delay_congestion.rpt
    estimate_parasitics -global_routing
}

buffer_slow_clock_pins [expr {$clock_slew_limit - $clock_slew_margin}] $clock_master clock_slew_again

save_stage grt

# Repairs one corner a session, as sign-off times them, on global-route
# parasitics. Slew is repaired at SS with a 15% margin: repaired with both
# corners loaded, the fill unpacker's rotate selects kept 0.39 ns, which
# sign-off then read too. The global routes read hold 13 to 14 ps worse than
# sign-off at FF and TT, so the 10 ps hold margin leaves sign-off about 20 ps.
# A last setup pass at SS keeps the hold buffers in place.
set slew_margin 15
set hold_margin 10
run_session grt_setup_SS "
    open_corner_session grt SS global_routing
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    repair_timing -setup -repair_tns $repair_tns_percent -max_utilization 70
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/grt_repair_congestion.rpt
    save_stage grt
"
foreach corner {FF TT} {
    run_session grt_hold_$corner "
        open_corner_session grt $corner global_routing
        global_route -start_incremental
        repair_timing -hold -hold_margin $hold_margin -max_utilization 70 -max_buffer_percent 30
        detailed_placement
        global_route -end_incremental -congestion_report_file $build_dir/grt_repair_congestion.rpt
        save_stage grt
    "
}
run_session grt_recover_SS "
    open_corner_session grt SS global_routing
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    repair_timing -setup -repair_tns $repair_tns_percent -max_utilization 70 -skip_buffer_removal
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/grt_repair_congestion.rpt
    check_placement -verbose -report_file_name $build_dir/grt_check.rpt
    save_stage grt
"

# Reports: the paths with both corners loaded, then each corner alone. The
# two-corner session picks another reference register for the port budgets,
# and its setup at SS read from 2 to 55 ps worse on the same trees.
run_session grt_report {
    open_corner_stage grt
    set_parasitic_model
    set ::clock_tree_built 1
    read_checked_sdc flow/rpe/rpe_func.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    report_stage grt
    report_design_area
}
report_corners grt global_routing
