# Engine constraints, scan shift mode
source /opt/signoff/sdc.tcl

# Core shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric shift clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en and test_mode high, which shifts the chains with every clock gate open
# and the reset synchronizer bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# Hold rst_n high, since the tester keeps the core reset released while the chains shift
# and test_mode would otherwise pass rst_n straight to every reset register.
set_case_analysis 1 [get_ports rst_n]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
# Flat timing of the assembled engine names the engine's own reference registers, since
# the mean there would also take in the lanes' registers.
if {[info exists ::flat_references]} {
  set core [list -clock clk -reference_pin [get_pins [dict get $::flat_references clk]]]
  set fabric [list -clock hclk -reference_pin [get_pins [dict get $::flat_references hclk]]]
}

# Tester budgets on the core clock
set fabric_inputs [get_ports -filter "direction == input" {ahb_* scan_in[43]}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* scan_out[43]}]
set core_inputs [delete_from_list [all_inputs] [concat [get_ports {clk hclk scan_en test_mode}] $fabric_inputs]]
set core_outputs [delete_from_list [all_outputs] $fabric_outputs]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Tester budgets on the fabric clock
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Crossings between clk and hclk
# The two shift clocks come from separate tester pins with no phase relation, and the
# handshake crossings stay bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The same bound from the fabric side into the core.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Asynchronous clocks share no edge, so the crossings have no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same for crossings into the core.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
