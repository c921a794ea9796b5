# Synthesis script
set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read slow-corner cells ahead of the memories, since the first library sets the units
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set_thread_count $::env(NUM_CORES)

# Bar cells without a scan twin, and the scan cells themselves
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

# For a metal-only change, map to the kinds of the layout's spare cells alone
set only_kinds [expr {[info exists ::env(SYNTH_ONLY_CELLS)] ? $::env(SYNTH_ONLY_CELLS) : ""}]
if {$only_kinds ne ""} {
  set_dont_use *
  unset_dont_use $only_kinds
  puts "Cells limited to: $only_kinds"
}

# Keep every register, under its name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and its constraints
read_rtl -top $top {*}$::env(VERILOG_FILES)
link_design
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep instantiated clock gates, enabled or not
set gates [get_cells -hierarchical -quiet *u_icg]
puts "Clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build and report
synthesize -stages $results/stages
report_results
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
write_netlist $results/1_2_yosys.v

# Hold the SLVT share of the cells to the specification's 28%
# A netlist limited to the spare kinds, which are SLVT, only feeds a metal-only change and is
# never placed, so the share is reported and not held.
set slvt 0
set cells [get_cells *]
foreach cell $cells {
  if {[string match *_SL [get_property $cell ref_name]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / [llength $cells]}]
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt [llength $cells] $share]
if {$share > 28.0 && $only_kinds eq ""} {
  puts "ERROR: SLVT share above 28%"
  exit 1
}
