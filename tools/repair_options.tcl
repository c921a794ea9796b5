# Router repair options
source [file join [file dirname [info script]] .. flow common hold_repair.tcl]

# Keep the port buffers on levels that ask for it
# The setting does not carry over from placement's database: E32's power recovery took out
# the buffers of eight engine inputs on global routes.
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS)} {
  set_opt_config -keep_port_buffers 1
}

# Repair on global routes: port budgets taken again from the routes, setup, the recovery
# of idle repair cells where the level asks for it, then hold with the delay cells. Hold
# repair pads ends that already meet the margin unless it keeps nothing in hand there. At
# the engine's global route that padding took 4,100 of 6,500 hold buffers.
set ::recover_script [file normalize [file join [file dirname [info script]] .. flow common recover.tcl]]
if {[info commands repair_timing_flow] eq ""} {
  rename repair_timing_helper repair_timing_flow
  proc repair_timing_helper {args} {
    budgets_from_routes
    repair_timing_flow -setup {*}$::env(SETUP_REPAIR_ARGS) {*}$args
    if {[env_var_equals RECOVER_REPAIR_CELLS 1]} {
      source $::recover_script
    }
    with_delay_cells {
      repair_timing_flow -hold -hold_missed_only {*}$args
    }
  }
}

# Repair leaves the nets of ports under case analysis alone, so test_mode and scan_en
# are repaired again on global routes, with 40% of the slew limit in hand: without the
# margin, the routed test_mode net reached the lanes' pins at 367 ps against 250 ps.
if {[info commands repair_design_flow] eq ""} {
  rename repair_design_helper repair_design_flow
  proc repair_design_helper {} {
    repair_design_flow
    repair_design -case_ports -slew_margin 40
  }
}
