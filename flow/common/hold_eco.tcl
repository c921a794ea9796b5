# Hold repair on the routed, extracted layout, one corner
# The session reads the one corner that CORNERS names, and the level's own constraints in
# place of the flow's copy, whose drivers name the slow corner's libraries.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_ECO_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] hold_repair.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 0
source $::env(FLOW_SDC)

# Read the extracted wires
set spef $::env(RESULTS_DIR)/$::env(HOLD_ECO_STAGE).spef
proc read_extracted {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_extracted $spef
set_propagated_clock [all_clocks]

# Take the port budgets' reference from the extracted wires, as sign-off does
# The constraints set loads, which the timer counts right only once the wires are read
# again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
read_extracted $spef
puts "Before the hold repair:"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Hold the placed cells where they stand, so that only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Repair slew and capacitance, then hold with the delay cells, and place the new cells
# Slew is repaired again on the extracted wires, the test ports included, because routing
# took the engine's test_mode tree from within its limit on estimates to 333 ps against
# 320 ps at the slow corner (run E30). The router leaves nets under case analysis
# without slew, so the test ports are freed for this repair alone (run E31).
set cells_before [llength [$block getInsts]]
global_route -start_incremental
unset_case_analysis [get_ports $::env(CASE_PORT_BUFFERS)]
repair_design -slew_margin 10 {*}$::env(ECO_DESIGN_ARGS)
foreach port $::env(CASE_PORT_BUFFERS) {
  if {$port ne $::env(SCAN_ENABLE_PORT)} {
    set_case_analysis 0 [get_ports $port]
  }
}
with_delay_cells {
  repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) {*}$::env(HOLD_ECO_ARGS) -verbose
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "Hold repair added $added cells"

# Route the touched nets, if any
if {$added > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(HOLD_ECO_STAGE)_eco_drc.rpt -verbose 1
}
write_db $::env(RESULTS_DIR)/5_2_route.odb

