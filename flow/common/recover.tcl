# Recovery of idle repair cells

# Set the slack a repair buffer's net must keep, in ps
# Buffers are taken out only where setup and hold keep this much in hand, since a buffer
# that is taken out gives its delay back to both. Setup repair and the last power
# recovery then aim for the setup margin.
set recover_setup_slack 50
if {[info exists ::env(RECOVER_SETUP_SLACK)]} {
  set recover_setup_slack $::env(RECOVER_SETUP_SLACK)
}
set recover_hold_slack 60
if {[info exists ::env(RECOVER_HOLD_SLACK)]} {
  set recover_hold_slack $::env(RECOVER_HOLD_SLACK)
}
set recover_margin 10
if {[info exists ::env(RECOVER_MARGIN)]} {
  set recover_margin $::env(RECOVER_MARGIN)
}

# Count the repair cells by kind
proc count_repair_cells {} {
  set counts [dict create slew 0 setup 0 hold 0 SL 0 L 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt] && ![[$inst getMaster] isFiller]} {
      dict incr counts $vt
    }
    if {[regexp {^(load_slew|wire|max_|fanout)} $name]} {
      dict incr counts slew
    } elseif {[regexp {^(rebuffer|split)} $name]} {
      dict incr counts setup
    } elseif {[regexp {^hold[0-9]+$} $name]} {
      dict incr counts hold
    }
  }
  return $counts
}

proc report_recovery {step} {
  set counts [count_repair_cells]
  puts [format "Recovery, %s: slew buffers %d, setup buffers %d, hold cells %d, setup WNS %.1f ps, hold WNS %.1f ps, SLVT %d LVT %d RVT %d" \
    $step [dict get $counts slew] [dict get $counts setup] [dict get $counts hold] \
    [worst_slack -max] [worst_slack -min] [dict get $counts SL] [dict get $counts L] [dict get $counts R]]
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

estimate_parasitics -global_routing
report_recovery before

# Collect the repair buffers whose nets keep slack on both sides
# Buffers on ports under case analysis stay, since their nets are not timed in this mode
# and only their buffer tree keeps the slew of the scan enable within limits. Buffers at a
# port stay too, since sign-off requires one at every port: taken out, they left eight
# engine inputs driving logic directly (run E32).
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^(load_slew|max_|wire|fanout|rebuffer|split)[0-9]*$} $name]} continue
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  if {[llength [[[$inst findITerm A] getNet] getBTerms]] > 0 || [llength [[[$inst findITerm Y] getNet] getBTerms]] > 0} continue
  set pin [get_pins $name/Y]
  set setup_slack [get_property $pin slack_max]
  set hold_slack [get_property $pin slack_min]
  if {$setup_slack eq "INF" || $setup_slack > 1e29} continue
  if {$setup_slack < $recover_setup_slack || $hold_slack < $recover_hold_slack} continue
  lappend candidates $name
}
puts "Recovery: [llength $candidates] repair buffers with $recover_setup_slack ps of setup and $recover_hold_slack ps of hold slack"

# Repair slew and capacitance, then again on the routes that the changes leave
# The first repair sees the changed nets only as placed, and their routes then came out
# up to 180 ps over the slew limit on the lane.
proc repair_on_routes {} {
  foreach pass {1 2} {
    global_route -start_incremental
    repair_design
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
}

# Take the buffers out
# remove_buffers takes out every buffer of the design when it is given no names, so it is
# called only with a list.
if {[llength $candidates] > 0} {
  global_route -start_incremental
  remove_buffers {*}$candidates
  global_route -end_incremental
  repair_on_routes
  report_recovery "buffers taken out, slew and capacitance repaired"
}

# Mend setup, then size down and swap to slower thresholds where setup keeps the margin
# Hold is left to the last hold repair on the routed layout, since a hold repair here
# padded 1,168 ends of the engine's global-route layout of E23 for one that missed.
global_route -start_incremental
repair_timing -setup -setup_margin $recover_margin -skip_last_gasp
repair_timing -recover_power 100 -setup_margin $recover_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_recovery "setup and power recovered"

# Repair what the smaller cells broke, then setup once more
repair_on_routes
global_route -start_incremental
repair_timing -setup -setup_margin $recover_margin -skip_last_gasp
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_recovery final
check_placement
