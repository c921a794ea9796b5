# Functional ECO on the routed engine
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Connections of an instance, a pin and net a word
proc connections {inst} {
  set words {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend words "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  return $words
}

# Note every start cell but fill, with its master and connections
set start {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  dict set start [$inst getName] [list [[$inst getMaster] getName] [connections $inst]]
}
puts "Start cells without fill: [dict size $start]"

# Take in the patched netlist
global_route -start_incremental
source $::env(ECO_NETLIST_TCL)

# Sort the cells against the start: added, removed, resized and rewired
proc sort_cells {} {
  upvar #0 block block start start
  set sorted [dict create added {} removed {} resized {} rewired {}]
  set now {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      continue
    }
    dict set now $name 1
    if {![dict exists $start $name]} {
      dict lappend sorted added $inst
      continue
    }
    lassign [dict get $start $name] start_master start_connections
    if {$master ne $start_master} {
      dict lappend sorted resized $inst
    } elseif {[connections $inst] ne $start_connections} {
      dict lappend sorted rewired $inst
    }
  }
  foreach name [dict keys $start] {
    if {![dict exists $now $name]} {
      dict lappend sorted removed $name
    }
  }
  puts "ECO cells: [llength [dict get $sorted added]] added, [llength [dict get $sorted removed]] removed,\
    [llength [dict get $sorted resized]] resized, [llength [dict get $sorted rewired]] rewired"
  return $sorted
}
set sorted [sort_cells]
set added [dict get $sorted added]

# Clear fill where each new cell lands, within a micron of its place
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(1.0 * $dbu)}]
set boxes {}
foreach inst $added {
  set bbox [$inst getBBox]
  lappend boxes [list [expr {[$bbox xMin] - $reach}] [expr {[$bbox yMin] - $reach}] \
    [expr {[$bbox xMax] + $reach}] [expr {[$bbox yMax] + $reach}]]
}
set cleared 0
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set bbox [$inst getBBox]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$bbox xMax] > $x0 && [$bbox xMin] < $x1 && [$bbox yMax] > $y0 && [$bbox yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
puts "Fill cells cleared for the new cells: $cleared"

# Place the new cells near their readers, every start cell and fill cell locked until the
# ECO's repair is done
set new_cells {}
foreach inst $added {
  dict set new_cells [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement

# Nets of the ECO: those of new cells and of rewired or resized pins
proc eco_nets {sorted} {
  set nets {}
  foreach inst [concat [dict get $sorted added] [dict get $sorted resized] [dict get $sorted rewired]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
set nets [eco_nets $sorted]
puts "ECO nets: [dict size $nets]"

# Route the ECO's nets globally
global_route -end_incremental
estimate_parasitics -global_routing

# Repair on the ECO's nets and new cells only, every start cell and other net held
# Rewired start cells are held too, because a resized start cell may move, and the layout
# keeps every start cell where it was.
set eco_cells {}
foreach inst $added {
  dict set eco_cells [$inst getName] 1
}
set held_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $nets [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
set held_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $eco_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
puts "Held for repair: $held_nets nets, $held_cells cells"
puts "Before the ECO's repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# Free the start cells, which stayed locked through repair, since its legalizer would
# otherwise shift them aside for new buffers
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
estimate_parasitics -global_routing
puts "After the ECO's repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the list of the ECO's cells and nets
set sorted [sort_cells]
set record [open $::env(ECO_RECORD) w]
foreach kind {added resized rewired} {
  foreach inst [dict get $sorted $kind] {
    puts $record [list $kind [$inst getName] [[$inst getMaster] getName]]
  }
}
foreach name [dict get $sorted removed] {
  puts $record [list removed $name [lindex [dict get $start $name] 0]]
}
foreach name [dict keys [eco_nets $sorted]] {
  puts $record [list net $name]
}
close $record

# Route in detail and save
file mkdir $::env(REPORTS_DIR) $::env(RESULTS_DIR)
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1
write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
