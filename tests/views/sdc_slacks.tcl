# Port slacks of the final database under an integration SDC, one mode and corner a session

source flow/rpe/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/views/port_slack.tcl

# An integration SDC names ports, clocks and library cells only.
foreach query {get_pins get_cells get_nets} {
    rename ::$query ::inner_$query
    proc ::$query {args} [list error "the SDC names inner objects: $query \$args"]
}
proc at_mean_arrival {args} { error "the SDC counts from a reference register: at_mean_arrival $args" }

read_views $::env(CORNER)
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)
read_checked_sdc $::env(SDC)
set_operating_conditions -analysis_type on_chip_variation

foreach query {get_pins get_cells get_nets} {
    rename ::$query {}
    rename ::inner_$query ::$query
}
write_port_slacks $::env(SLACKS)
