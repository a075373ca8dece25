# rpe detailed route

source flow/rpe/setup.tcl
source flow/lib/stage.tcl

read_db $build_dir/grt.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer

# detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1
if {![design_is_routed -verbose]} {
    error "nets left unrouted"
}

# ASAP7's technology LEF has no antenna rules and the kit no diode cell, so
# the check only guards against a kit that gains them.
set antenna_nets [check_antennas -report_file $build_dir/route_antenna.rpt]

set violations [detailed_route_num_drvs]
set report [open $build_dir/route.rpt w]
puts $report "router violations $violations"
puts $report "antenna violations $antenna_nets"
close $report
report_design_area

# A routing with misses is still saved, so that sign-off reports them and the
# ECO stage can work on it.
if {$violations || $antenna_nets} {
    puts "WARNING: $violations routing and $antenna_nets antenna violations, see $build_dir/route_drc.rpt"
}

save_stage route
