# Hold repair of the ECO's paths on the routed, extracted layout, one corner
# Only the ends that the ECO's cells reach are judged, and only the ECO's nets and cells
# may change. The start's own ends are those of release 1.1, which its sign-off passed.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_HOLD_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. common hold_repair.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
read_spef $::env(RESULTS_DIR)/$::env(ECO_HOLD_STAGE).spef
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

# Read the ECO's cells and nets from its record
set eco_cells {}
set eco_nets {}
set in [open $::env(ECO_RECORD)]
while {[gets $in line] >= 0} {
  lassign $line kind name
  if {$kind in {added rewired resized} && [$block findInst $name] ne "NULL"} {
    dict set eco_cells $name $kind
  } elseif {$kind eq "net"} {
    dict set eco_nets $name 1
  }
}
close $in
set pins [get_pins -of_objects [get_cells [dict keys $eco_cells]] -filter "direction == output"]

# Judge the hold slack through the ECO's cells
set worst [get_property [lindex [find_timing_paths -path_delay min] 0] slack]
set through [get_property [lindex [find_timing_paths -path_delay min -through $pins] 0] slack]
puts [format "Hold at %s: design %.1f ps, through the ECO's cells %.1f ps, margin %s ps" \
  $::env(CORNERS) $worst $through $::env(HOLD_ECO_MARGIN)]

set added 0
if {$through < $::env(HOLD_ECO_MARGIN)} {
  # Hold every start cell and every net but the ECO's
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $eco_nets [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $eco_cells [$inst getName]] || [dict get $eco_cells [$inst getName]] ne "added"} {
      $inst setDoNotTouch 1
    }
  }

  # Raise the ECO's ends to the margin with delay cells, and place them
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  with_delay_cells {
    repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) -verbose
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  # Add the new cells and their nets to the record
  set record [open $::env(ECO_RECORD) a]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $record [list added [$inst getName] [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          puts $record [list net [[$iterm getNet] getName]]
        }
      }
      incr added
    }
  }
  close $record
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
}
puts "Hold repair of the ECO added $added cells"

# Route the new cells' nets, if any, and save
if {$added > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_HOLD_STAGE)_hold_drc.rpt -verbose 1
}
write_db $::env(RESULTS_DIR)/$::env(ECO_HOLD_OUT).odb
