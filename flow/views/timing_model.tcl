# Liberty timing model of the final database at one corner

source flow/rpe/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl

set corner $::env(CORNER)

# With several corners loaded, write_timing_model gives every corner the slow
# clock-to-output, so each session reads one corner alone.
read_views $corner
read_db $::env(FINAL_DB)
read_checked_sdc $::env(SDC)
read_spef $::env(SPEF)
set_operating_conditions -analysis_type on_chip_variation

write_timing_model -library_name rpe_$corner -cell_name $design $::env(LIB)
