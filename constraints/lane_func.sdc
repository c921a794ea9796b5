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

# Spine stage budgets, one pair of delays for each lane pin group
source constraints/lane_budgets.tcl
set core [at_mean_arrival clk]
dict for {group budget} $lane_pin_groups {
  set group_ports [get_ports [dict get $budget ports]]
  set inputs [get_ports -quiet -filter "direction == input" $group_ports]
  # test_mode and scan_en are held by case analysis and take no delay
  set inputs [delete_from_list $inputs [get_ports {test_mode scan_en}]]
  set outputs [get_ports -quiet -filter "direction == output" $group_ports]
  lassign [dict get $budget input] input_min input_max
  lassign [dict get $budget output] output_min output_max
  if {[llength $inputs] > 0} {
    set_input_delay {*}$core -max $input_max $inputs
    set_input_delay {*}$core -min $input_min $inputs
  }
  if {[llength $outputs] > 0} {
    set_output_delay {*}$core -max $output_max $outputs
    set_output_delay {*}$core -min $output_min $outputs
  }
}
