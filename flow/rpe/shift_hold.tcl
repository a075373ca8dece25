# rpe hold repair in scan shift mode

source flow/rpe/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/timing.tcl

open_corner_stage grt
set_parasitic_model
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_checked_sdc flow/rpe/rpe_shift.sdc
set_propagated_clock [all_clocks]

# Functional mode holds scan_en low, so the functional repairs never see the
# scan inputs. The paths from scan_in to the first flop of each chain then
# missed hold by up to 56 ps, and they are repaired here in shift mode.
estimate_parasitics -global_routing
set before [corner_slack FF min]
global_route -start_incremental
repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 5
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt_shift_congestion.rpt

# The scan inputs reach the first flop of each chain over long wires, whose
# delay the detailed router can change by more than the hold margin: on the
# port repair run's layout, routing took the path from scan_in[4] from +10.0
# ps here to +1.8 ps at sign-off. Each scan input's path gets a delay buffer
# in front of its endpoint, one round at a time, until its hold slack at FF
# is 25 ps or more.
estimate_parasitics -global_routing
set scan_in_target 25.0
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_[vt_tag RVT]]
set block [ord::get_db_block]
set padded {}
for {set round 1} {$round <= 6} {incr round} {
    set short {}
    foreach port [get_ports {scan_in[*]}] {
        set paths [find_timing_paths -from $port -path_delay min -scenes FF -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "no shift hold path from [get_full_name $port]"
        }
        set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
        if {$slack < $scan_in_target} {
            lappend short [list [sta::sta_to_db_pin [[lindex $paths 0] pin]] [get_full_name $port] $slack]
        }
    }
    if {![llength $short]} break
    global_route -start_incremental
    foreach entry $short {
        lassign $entry sink port slack
        set name scan_in_delay_${round}_[llength $padded]
        set buffer [odb::dbInst_create $block $pad_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        set old_net [$sink getNet]
        $sink disconnect
        $sink connect $net
        [$buffer findITerm A] connect $old_net
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[[$sink getInst] getLocation]
        $buffer setPlacementStatus PLACED
        lappend padded [format "%s round %d: %.1f ps at FF, buffer %s before %s" $port $round $slack $name \
            [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/grt_shift_congestion.rpt
    estimate_parasitics -global_routing
}
check_placement -verbose -report_file_name $build_dir/grt_shift_check.rpt

# reports
estimate_parasitics -global_routing
report_checks -path_delay min -group_path_count 10 -digits 1 -scenes FF > $build_dir/grt_shift_hold.rpt
set report [open $build_dir/grt_shift.rpt w]
puts $report "shift hold FF worst slack before $before ps, after [corner_slack FF min] ps"
puts $report "shift hold SS worst slack [corner_slack SS min] ps"
puts $report "shift setup SS worst slack [corner_slack SS max] ps"
puts $report "scan input delay buffers [llength $padded] (target $scan_in_target ps at FF)"
foreach line $padded {
    puts $report "  $line"
}
foreach port [get_ports {scan_in[*]}] {
    set paths [find_timing_paths -from $port -path_delay min -scenes FF -group_path_count 1 -sort_by_slack]
    puts $report [format "  %s hold at FF %.1f ps" [get_full_name $port] [sta::time_sta_ui [[lindex $paths 0] slack]]]
}
close $report

save_stage grt
