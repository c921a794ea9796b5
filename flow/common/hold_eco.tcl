# Hold repair on the routed, extracted layout
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_base.odb 5_1_grt.sdc
source [file join [file dirname [info script]] hold_repair.tcl]
set block [ord::get_db_block]

# Read the extracted wires for every corner
# Each corner reads the file on its own, or the fast corner keeps the first reading's
# delays.
set spef $::env(RESULTS_DIR)/5_2_route_base.spef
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

# Repair hold with the delay cells and place the new cells
set cells_before [llength [$block getInsts]]
global_route -start_incremental
with_delay_cells {
  repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) {*}$::env(HOLD_ECO_ARGS) -verbose
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
puts "Hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Route the touched nets
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1
write_db $::env(RESULTS_DIR)/5_2_route.odb

