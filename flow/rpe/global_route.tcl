# rpe global route

source flow/rpe/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/timing.tcl

open_corner_stage cts
set_parasitic_model
estimate_parasitics -placement
set ::clock_tree_built 1
read_checked_sdc flow/rpe/rpe_func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set_dont_use $dont_use_cells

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

# repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns $repair_tns_percent -max_utilization 70
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -max_utilization 70 -max_buffer_percent 30

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt_repair_congestion.rpt

# Legalizing the repairs and rerouting them moved hold by up to 20 ps, so hold
# is repaired once more on the new routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_utilization 70 -max_buffer_percent 30
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt_repair_congestion.rpt
check_placement -verbose -report_file_name $build_dir/grt_check.rpt

# reports
estimate_parasitics -global_routing
report_stage grt
report_design_area

save_stage grt
