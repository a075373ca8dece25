# Slow and fast timing views in one openroad session, and the stage reports

set timing_corners {SS FF}

# Port registers of each interface and the clock they are judged on. Those of
# one clock must lie within 5% of its period from their mean.
set port_interfaces {
    west clk {spill_* fill_* launch_*}
    east clk axi_*
    north pclk apb_*
}
set port_skew_fraction 0.05

# The macros have only a typical view, which stands in at both corners under
# the SDC's 10% derate.
proc read_corner_views {} {
    source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
    define_corners {*}$::timing_corners
    foreach corner $::timing_corners {
        foreach lib [concat [cell_liberty $corner] [macro_liberty]] {
            read_liberty -corner $corner $lib
        }
    }
}

proc open_corner_stage {name} {
    read_corner_views
    read_db $::build_dir/$name.odb
}

# Worst slack of one corner, in ps
proc corner_slack {corner min_max} {
    set paths [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return "none"
    }
    return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

# Setup at SS, hold at FF, the clock tree and the electrical limits of a stage
proc report_stage {stage} {
    set prefix $::build_dir/$stage
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 -scenes SS \
        > ${prefix}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 -scenes FF > ${prefix}_hold.rpt
    file delete -force ${prefix}_clock.rpt
    foreach corner $::timing_corners {
        report_clock_latency -scenes $corner -digits 1 >> ${prefix}_clock.rpt
        report_clock_skew -setup -scenes $corner -digits 1 >> ${prefix}_clock.rpt
        report_clock_skew -hold -scenes $corner -digits 1 >> ${prefix}_clock.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > ${prefix}_electrical.rpt

    set clock_pins [all_registers -clock_pins]
    set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    if {[llength $clock_gates]} {
        set clock_pins [concat $clock_pins [get_pins -of_objects $clock_gates -filter "lib_pin_name == CLK"]]
    }
    set worst_clock_slew 0.0
    foreach pin $clock_pins {
        set worst_clock_slew [expr {max($worst_clock_slew, [get_property $pin slew_max])}]
    }

    set report [open $prefix.rpt w]
    puts $report "setup SS worst slack [corner_slack SS max] ps"
    puts $report "hold FF worst slack [corner_slack FF min] ps"
    puts $report "setup total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
    puts $report "hold total negative slack [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
    puts $report [format "worst clock pin slew %.1f ps" $worst_clock_slew]
    close $report
}

# Port registers by interface: {interface {clock registers}}. A register counts
# when an input port's paths end at it or an output port's paths start from it.
proc port_registers {} {
    set found {}
    foreach {interface clock patterns} $::port_interfaces {
        set clocked {}
        foreach cell [all_registers -cells -clock [get_clocks $clock]] {
            dict set clocked [get_full_name $cell] $cell
        }
        set registers {}
        set inputs [get_ports -quiet -filter "direction == input" $patterns]
        set outputs [get_ports -quiet -filter "direction == output" $patterns]
        set pins {}
        if {[llength $inputs]} {
            set pins [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled]
        }
        if {[llength $outputs]} {
            foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled] {
                if {[get_property $pin direction] eq "input"} {
                    lappend pins $pin
                }
            }
        }
        foreach pin $pins {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set name [get_full_name $cell]
            if {[dict exists $clocked $name]} {
                dict set registers $name [dict get $clocked $name]
            }
        }
        if {![dict size $registers]} {
            error "no port registers on $clock for the $interface interface ($patterns)"
        }
        dict set found $interface [list $clock [dict values $registers]]
    }
    return $found
}

# Clock latency of a register, midway between early and late as the port budgets count it
proc register_latency {cell} {
    set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {[llength $pin] != 1} {
        error "[get_full_name $cell] has [llength $pin] clock pins"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($late) > 1e6 || abs($early) > 1e6} {
        error "[get_full_name $cell] has no clock arrival"
    }
    return [expr {($early + $late) / 2.0}]
}

# Spread of the port registers by interface and over each clock, against the
# bar, in a session that has one corner loaded
proc report_port_skew {corner file} {
    set latencies {}
    dict for {interface entry} [port_registers] {
        lassign $entry clock registers
        foreach cell $registers {
            dict set latencies $clock $interface [get_full_name $cell] [register_latency $cell]
        }
    }

    set report [open $file w]
    dict for {clock interfaces} $latencies {
        set all {}
        dict for {interface registers} $interfaces {
            dict for {name latency} $registers {
                dict set all $name $latency
            }
        }
        # sign-off's reference, the mean arrival over all the clock's registers
        set mean [mean_clock_arrival $clock]
        set bar [expr {$::port_skew_fraction * [get_property [get_clocks $clock] period]}]

        dict for {interface registers} $interfaces {
            set values [dict values $registers]
            puts $report [format "port skew %s %s %s %d registers min %.1f mean %.1f max %.1f ps" $corner $clock \
                $interface [llength $values] [tcl::mathfunc::min {*}$values] \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
        }

        set worst 0.0
        set worst_name ""
        set over 0
        dict for {name latency} $all {
            set off [expr {abs($latency - $mean)}]
            if {$off > $bar} {
                incr over
            }
            if {$off > $worst} {
                set worst $off
                set worst_name $name
            }
        }
        puts $report [format "port skew %s %s all %d registers, mean clock arrival %.1f, worst %.1f ps at %s bar %.1f ps %s %d over" \
            $corner $clock [dict size $all] $mean $worst $worst_name $bar [expr {$over ? "FAIL" : "pass"}] $over]
    }
    close $report
}

# Run a script in an openroad session of its own, which stops the stage if it fails
proc run_session {name body} {
    set script $::build_dir/$name.tcl
    set channel [open $script w]
    puts $channel "source flow/rpe/setup.tcl\nsource flow/lib/kit.tcl\nsource flow/lib/stage.tcl\nsource flow/lib/timing.tcl\n"
    puts $channel $body
    close $channel
    if {[catch {exec openroad -threads $::thread_count -exit -no_init -log $::build_dir/$name.log $script >& /dev/null}]} {
        error "session $name failed, see $::build_dir/$name.log"
    }
}

# One corner's views and a stage's database, timed on the built tree with
# parasitics from placement or from the global routes. Sign-off times one
# corner a session, and two-corner sessions read setup 25 ps worse and hold
# 14 ps better than it did.
proc open_corner_session {stage corner parasitics} {
    read_views $corner
    read_db $::build_dir/$stage.odb
    set_parasitic_model
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock M4-$::max_signal_layer
    set_dont_use $::dont_use_cells
    set ::clock_tree_built 1
    read_checked_sdc flow/rpe/rpe_func.sdc
    set_propagated_clock [all_clocks]
    if {$parasitics eq "placement"} {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    } else {
        estimate_parasitics -global_routing
    }
}

# Timing and port skew of a stage at each corner, one session a corner, added
# to the stage's report
proc report_corners {stage parasitics} {
    foreach corner {SS TT FF} {
        set file $::build_dir/${stage}_$corner.rpt
        file delete -force $file
        run_session ${stage}_$corner "
            open_corner_session $stage $corner $parasitics
            report_corner_figures $corner $file.figures
            report_port_skew $corner $file.skew
            file rename -force $file.figures $file
            exec cat $file.skew >> $file
            file delete $file.skew
        "
        set channel [open $file]
        set lines [read $channel]
        close $channel
        set report [open $::build_dir/$stage.rpt a]
        puts -nonewline $report $lines
        close $report
    }
}

# Worst and total slack, failing endpoints and slew misses of a session with
# one corner loaded
proc report_corner_figures {corner file} {
    set report [open $file w]
    foreach {check min_max} {setup max hold min} {
        set paths [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "no $check paths at $corner"
        }
        # A later query frees the path, so its figures are read first.
        set path [lindex $paths 0]
        set worst [sta::format_time [$path slack] 1]
        set endpoint [get_full_name [[$path vertex] pin]]
        puts $report [format "timing %s %s worst %s ps total %s ps %d endpoints failing, worst at %s" \
            $corner $check $worst [sta::format_time [sta::total_negative_slack_cmd $min_max] 1] \
            [sta::endpoint_violation_count $min_max] $endpoint]
    }
    puts $report [format "electrical %s %d pins over slew, %d over capacitance" $corner \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    close $report
}
