# rpe fill and final views

source flow/rpe/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/timing.tcl

open_corner_stage route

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

# views
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $build_dir/final.v

# Port budgets follow the tree, and the SDC goes ahead of the extracted
# parasitics so that its port loads are timed with them.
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
foreach corner $timing_corners {
    read_spef -corner $corner $build_dir/final.spef
}

# reports
report_stage final
report_design_area
