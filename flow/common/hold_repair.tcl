# Hold repair helpers

# Run a repair with the kit's delay cells allowed
# The delay cells stay barred everywhere else, because synthesis and setup repair would
# use them as slow buffers.
proc with_delay_cells {body} {
  set cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  unset_dont_use $cells
  set status [catch {uplevel 1 $body} result]
  set_dont_use $cells
  return -code $status $result
}

# Take the port budgets' reference again from global routes
# Budgets count from the register nearest the mean clock arrival. Picked at the tree on
# estimated wires, that register sat up to 6 ps from the mean that sign-off finds on
# extracted wires, so the constraints are read again once the routes are known.
proc budgets_from_routes {} {
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  estimate_parasitics -global_routing
}
