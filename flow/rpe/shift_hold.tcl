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
check_placement -verbose -report_file_name $build_dir/grt_shift_check.rpt

# reports
estimate_parasitics -global_routing
report_checks -path_delay min -group_path_count 10 -digits 1 -scenes FF > $build_dir/grt_shift_hold.rpt
set report [open $build_dir/grt_shift.rpt w]
puts $report "shift hold FF worst slack before $before ps, after [corner_slack FF min] ps"
puts $report "shift hold SS worst slack [corner_slack SS min] ps"
puts $report "shift setup SS worst slack [corner_slack SS max] ps"
close $report

save_stage grt
