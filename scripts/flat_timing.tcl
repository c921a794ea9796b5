# Flat timing of the assembled engine
# One corner and one mode a session: FLAT_CORNER, FLAT_LIBS, MODE, and the two levels'
# netlists and parasitics in FLAT_ENGINE and FLAT_LANE (folders holding NAME.v and
# NAME.spef).
set corner $::env(FLAT_CORNER)
set mode $::env(MODE)
puts "Flat timing of engine, corner $corner, mode $mode"

# Read cells, memories and both netlists
# The lane's LEF is left out, so each lane links to its own netlist, not to its abstract.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_LANE)/lane.v
read_verilog $::env(FLAT_ENGINE)/engine.v
link_design -hier engine

# Read each level's parasitics, the lane's once for each instance
read_spef $::env(FLAT_ENGINE)/engine.spef
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $::env(FLAT_LANE)/lane.spef
}

# Time against the built trees, with the lane's wider derate on its memories
set ::clock_tree_built 1
source constraints/engine.sdc
set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Report worst slack and total negative slack
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Report the paths across each lane's boundary
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  foreach {side direction} {max into min into max out min out} {
    if {$direction eq "into"} {
      set pins [get_pins -filter "direction == input" $lane/*]
    } else {
      set pins [get_pins -filter "direction == output" $lane/*]
    }
    puts "Worst $side path $direction $lane:"
    report_checks -path_delay $side -through $pins -format end -digits 1
  }
}
if {![info exists ::env(FLAT_QUIET)]} { report_checks -path_delay max -group_path_count 3 -digits 1 }
if {![info exists ::env(FLAT_QUIET)]} { report_checks -path_delay min -group_path_count 3 -digits 1 }
