# rpe scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode hands the resets to the tester. scan_en stays free, so shift and
# capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# north edge: scan chains, seven on clk and the last on pclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 2250 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 2250 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$apb_clock -max 2250 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 2250 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[7]}]

# north edge: test controls, which reach both domains
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 2250 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_input_delay {*}$apb_clock -max 2250 -add_delay $test_inputs
set_input_delay {*}$apb_clock -min 0 -add_delay $test_inputs

# Each test control is timed to every flop against the clock of that flop. The
# copy launched by the other clock would otherwise fall under the one-cycle
# functional crossing bound below, so it gets one shift cycle and no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -through $test_inputs -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -through $test_inputs -to [get_clocks clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -through $test_inputs -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -through $test_inputs -to [get_clocks pclk]

# Functional port delays against the shift clocks, so that no port is left
# unconstrained. The false paths below take these ports out of timing.
set west_inputs [get_ports -filter "direction == input" {spill_* fill_* launch_*}]
set west_outputs [get_ports -filter "direction == output" {spill_* fill_* launch_*}]
set_input_delay {*}$core_clock -max 360 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max 360 $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs
set east_inputs [get_ports -filter "direction == input" axi_*]
set east_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_clock -max 455 $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max 455 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_clock -max 2250 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2250 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# The specification budgets the functional ports in functional mode only, and
# the tester holds them steady while it shifts, so shift mode leaves them untimed.
set_false_path -from [concat $west_inputs $east_inputs $apb_inputs]
set_false_path -to [concat $west_outputs $east_outputs $apb_outputs]

# Test mode passes each reset pin straight to its domain, and the tester
# changes it only between shifts, so it gets a bound of one shift cycle and no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Capture between pclk and clk goes through the same handshake as in
# functional mode, so it keeps the same bound and no hold check.
set_max_delay -ignore_clock_latency 909 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
