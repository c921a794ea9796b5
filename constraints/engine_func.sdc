# Engine constraints, functional mode
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en and test_mode low, which selects functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Read requests and returns
set read_inputs [get_ports -filter "direction == input" {rd_*}]
set read_outputs [get_ports -filter "direction == output" {rd_*}]
set_input_delay {*}$core -max 380 $read_inputs
set_input_delay {*}$core -min 0 $read_inputs
set_output_delay {*}$core -max 380 $read_outputs
set_output_delay {*}$core -min 0 $read_outputs

# Candidate intake, query load and survivor output
set host_inputs [get_ports -filter "direction == input" {cand_* query_* surv_*}]
set host_outputs [get_ports -filter "direction == output" {cand_* query_* surv_*}]
set_input_delay {*}$core -max 470 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 470 $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# AHB-Lite slave and its reset
set ahb_inputs [get_ports -filter "direction == input" {ahb_*}]
set ahb_outputs [get_ports -filter "direction == output" {ahb_*}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports carry no data in this mode, and take the host ports' budget on their
# chain's clock
set core_scan_inputs [get_ports {scan_in[*]}]
set core_scan_outputs [get_ports {scan_out[*]}]
set fabric_scan_inputs [get_ports {scan_in[43]}]
set fabric_scan_outputs [get_ports {scan_out[43]}]
set core_scan_inputs [delete_from_list $core_scan_inputs $fabric_scan_inputs]
set core_scan_outputs [delete_from_list $core_scan_outputs $fabric_scan_outputs]
set_input_delay {*}$core -max 470 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 470 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 1100 $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric -max 1100 $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs
# With scan_en low every flop takes its data input, so nothing that enters at a scan
# input or leaves at a scan output is captured in this mode. Setup is not checked on
# these paths, which the lanes' views would otherwise time from the west edge to the
# far lanes' scan pins; hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
# The same for the scan outputs.
set_false_path -setup -to [get_ports {scan_out[*]}]

# Core reset
set_input_delay -clock clk 0 [get_ports rst_n]
# rst_n is asserted without a timing relation to clk and reaches only the first stage of
# the reset synchronizer, so its wire is bounded to one core period instead of timed.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer settles a late edge of rst_n, so no hold check applies to it.
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# Handshake requests and acknowledges pass two-flop synchronizers, and address, data and
# flags are held for the whole handshake. Each crossing is bounded to one core period so
# the held words settle before their request is seen on the other side.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The same bound from the fabric side into the core.
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Asynchronous clocks share no edge, so the crossings have no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same for crossings into the core.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
