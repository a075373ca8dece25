# rpe final views and timing on extracted parasitics

source flow/rpe/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/timing.tcl

# Timing runs in a session of its own for each mode and corner (MODE and
# CORNER set), as sign-off times the layout.
if {[info exists ::env(CORNER)]} {
    set mode $::env(MODE)
    set corner $::env(CORNER)
    set prefix $build_dir/final_${mode}_$corner
    read_views $corner
    read_db $build_dir/final.odb

    # The SDC asks for clock arrivals, so the parasitics go in first. They are
    # read again after it, because the timer keeps the reduced nets it built
    # before the SDC's set_load.
    read_spef $build_dir/final.spef
    set ::clock_tree_built 1
    read_checked_sdc flow/rpe/rpe_$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $build_dir/final.spef
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    # reports
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > ${prefix}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > ${prefix}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > ${prefix}_electrical.rpt

    set report [open $prefix.rpt w]
    foreach {check min_max} {setup max hold min} {
        set paths [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack]
        set worst [sta::time_sta_ui [[lindex $paths 0] slack]]
        set total [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
        set ends 0
        foreach path [find_timing_paths -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max 0] {
            incr ends
        }
        puts $report [format "%s %s %s worst %.1f ps, total %.1f ps, %d endpoints" $mode $corner $check $worst $total $ends]
    }
    puts $report "$mode $corner limit violations: slew [sta::max_slew_violation_count],\
        capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
    close $report
    exit
}

open_corner_stage vt_swap2

# Filler goes in after routing, like the platform's own flow. Every gap in
# every row is filled and the taps stay where they are. Each gap takes the
# filler of its neighbours' Vt, so every Vt needs its own.
set fillers {}
foreach vt $vt_list {
    lappend fillers FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $build_dir/final_check.rpt

# A module's nets and instances share one name space in Verilog, and global
# route named its port leaf delay nets after their buffers, so such nets are
# renamed before the netlist is written.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "nets renamed apart from instances: $renamed"

# views
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $build_dir/final.v

# SDC view, read after the tree
set_parasitic_model
estimate_parasitics -placement
set ::clock_tree_built 1
read_checked_sdc flow/rpe/rpe_func.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $build_dir/final.sdc

# The database and the DEF are written before extraction, which drops the
# router's patches.
define_process_corner -ext_model_index 0 $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/final.spef
report_design_area
