# rpe placement

source flow/rpe/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/scripts/scan_swap.tcl

open_stage floorplan $synth_corner
read_checked_sdc flow/rpe/rpe_func.sdc
set_parasitic_model
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set_dont_use $dont_use_cells

# port buffers
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# One tie cell for each constant pin, since a shared tie cell reached 139 pins
# across the block with a 6 ns slew.
foreach {cell port} [list $tie_low_cell L $tie_high_cell H] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

# buffer_ports leaves out inputs held by case analysis
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell $buffer_cell -net [[[[ord::get_db_block] findBTerm $port] getNet] getName] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Routability-driven placement waits for the routed flow, to keep CI within its time.
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# chains follow the placement
scan_stitch
foreach chain {0 1 2 3 4 5 6 7} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
        -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
}
check_constraints $build_dir/place_constraints.rpt {scan_in*}

# electrical repair
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns $repair_tns_percent -max_utilization 70

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build_dir/place_check.rpt

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $build_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/place_hold.rpt
set report [open $build_dir/place.rpt w]
puts $report "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
close $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

save_stage place
