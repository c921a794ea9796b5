# Lane constraints, functional mode
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate to 10% on the memories, whose timing exists only at the typical corner.
set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Hold scan_en and test_mode low, which selects functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Spine drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Spine stage budgets
set core [at_mean_arrival clk]
set signal_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en test_mode}]]
set signal_outputs [all_outputs]
set_input_delay {*}$core -max 400 $signal_inputs
set_input_delay {*}$core -min 0 $signal_inputs
set_output_delay {*}$core -max 400 $signal_outputs
set_output_delay {*}$core -min 0 $signal_outputs
