# Slow and fast timing views in one openroad session, and the stage reports

set timing_corners {SS FF}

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
