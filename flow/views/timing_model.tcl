# Liberty timing model and SPEF of the final database at one corner

source flow/rpe/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl

set corner $::env(CORNER)
set views $::env(VIEWS)
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# With several corners loaded, write_timing_model gives every corner the slow
# clock-to-output, so each session reads one corner alone.
read_views $corner
read_db $::env(FINAL_DB)

set ::clock_tree_built 1
read_checked_sdc $views/rpe_model.sdc
set_propagated_clock [all_clocks]

# ASAP7 has one set of extraction rules, so the SPEF files of the two
# corners are equal. A database without detailed routes extracts nothing,
# and write_spef then only prints a note.
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
file delete -force $views/rpe_$corner.spef
write_spef $views/rpe_$corner.spef
if {![file exists $views/rpe_$corner.spef]} {
    error "no routed net in $::env(FINAL_DB) to extract"
}
read_spef $views/rpe_$corner.spef

write_timing_model -library_name rpe_$corner -cell_name $design $views/rpe_$corner.lib
