# Functional mode of tse (times in ps, capacitance in fF)

# Core clock
create_clock -name clk -period 1111 [get_ports clk]

# TSF reference clock
create_clock -name tsf_clk -period 10000 [get_ports tsf_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls are held inactive in functional mode, which also removes the reset bypass of test mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have one typical view for every corner, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32 */fakeram7_64x28}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Host stream
set host_inputs [get_ports {host_tvalid host_tdata[*]}]
set_input_delay {*}$core -max 445 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 445 [get_ports host_tready]
set_output_delay {*}$core -min 0 [get_ports host_tready]

# Completion streams
set completion_inputs [get_ports {cpl*_valid cpl*_data[*]}]
set_input_delay {*}$core -max 555 $completion_inputs
set_input_delay {*}$core -min 0 $completion_inputs
set_output_delay {*}$core -max 555 [get_ports cpl*_ready]
set_output_delay {*}$core -min 0 [get_ports cpl*_ready]

# Assignment streams
set assignment_outputs [get_ports {asg*_valid asg*_data[*]}]
set_output_delay {*}$core -max 555 $assignment_outputs
set_output_delay {*}$core -min 0 $assignment_outputs
set_input_delay {*}$core -max 555 [get_ports asg*_ready]
set_input_delay {*}$core -min 0 [get_ports asg*_ready]

# Test ports
# The last scan chain runs on tsf_clk, so its ports are timed against that clock
set reference [at_mean_arrival tsf_clk]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set test_inputs [concat [get_ports {scan_en test_mode}] $core_scan_inputs]
set_input_delay {*}$core -max 555 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 555 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$reference -max 555 [get_ports scan_in[8]]
set_input_delay {*}$reference -min 0 [get_ports scan_in[8]]
set_output_delay {*}$reference -max 555 [get_ports scan_out[8]]
set_output_delay {*}$reference -min 0 [get_ports scan_out[8]]

# Resets
set_input_delay {*}$core -max 555 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay -clock tsf_clk -max 555 [get_ports tsf_rst_n]
set_input_delay -clock tsf_clk -min 0 [get_ports tsf_rst_n]
# Both resets are asynchronous and reach their reset synchronizers. The assertion is bounded to one core period so
# that it lands within a cycle, and the release is timed by the synchronizers.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n tsf_rst_n}] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports {rst_n tsf_rst_n}] -to [all_registers -async_pins]
# rst_n also gates host_tready, cplk_ready and asgk_valid directly, so that they are low whenever rst_n is. Both port
# budgets leave no room for the next edge, so these paths are timed over two periods, against the same clock edges
# as every port path: a fall within rst_n's input delay after an edge reaches the partners by the edge after next.
# Until then a transfer into the reset can still take place, and the host and the MACs, which share rst_n, discard
# it. Hold stays at the launch edge. The testbench asserts the three kinds of output low at every edge at which
# rst_n is low.
set_multicycle_path 2 -setup -from [get_ports rst_n] -to [get_ports {host_tready cpl*_ready asg*_valid}]
set_multicycle_path 1 -hold -from [get_ports rst_n] -to [get_ports {host_tready cpl*_ready asg*_valid}]

# Crossings
# The TSF count crosses in Gray code through two-flop synchronizers, so only its skew matters. Bounding it to one
# core period keeps the bits within one sample of each other. Hold has no meaning between asynchronous clocks.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tsf_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tsf_clk] -to [get_clocks clk]
