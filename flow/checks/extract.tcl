# Parasitics of the final database with the platform's extraction rules

set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $::env(SPEF)

read_db $::env(FINAL_DB)
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
file delete -force $spef
write_spef $spef

# A database without detailed routes extracts nothing, and write_spef then
# only prints a note.
if {![file exists $spef]} {
    error "no routed net in $::env(FINAL_DB) to extract"
}
