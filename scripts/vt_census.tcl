# Threshold voltage census of one stage
# VT_DB names the stage's database and VT_OUT the table written. With VT_TIMED set to 1,
# the stage is also timed at both corners (on VT_SPEF, or on placement estimates without
# it), and every cell is given the class of the worst setup path through it.
set level $::env(DESIGN_NAME)
set stage [file rootname [file tail $::env(VT_DB)]]
puts "Threshold census of $level at $stage"

# Read the stage, with the flow's corners and wire parasitics when it is timed
set timed [expr {[info exists ::env(VT_TIMED)] && $::env(VT_TIMED)}]
if {$timed} {
  source $::env(SCRIPTS_DIR)/load.tcl
  # A sub-stage such as 4_1_cts has no SDC of its own: take its step's one (4_cts.sdc)
  set sdc $stage.sdc
  if {![file exists $::env(RESULTS_DIR)/$sdc]} {
    set step [lindex [split $stage _] 0]
    set found [lsort [glob -nocomplain -directory $::env(RESULTS_DIR) -tails ${step}_*.sdc]]
    if {[llength $found] != 1} {
      error "no single SDC for $stage in $::env(RESULTS_DIR): [join $found {, }]"
    }
    set sdc [lindex $found 0]
  }
  puts "Constraints of $stage: $sdc"
  load_design [file tail $::env(VT_DB)] $sdc
} else {
  read_db $::env(VT_DB)
}
set block [ord::get_db_block]

# Count cells by threshold voltage
set counts [dict create SL 0 L 0 R 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    dict incr counts $vt
  }
}
set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$total == 0} {
  error "no kit cells in $::env(VT_DB)"
}
puts [format "Cells %d: SLVT %d (%.1f%%), LVT %d, RVT %d" $total [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / $total}] [dict get $counts L] [dict get $counts R]]

# Map each lane port to its pin group
proc port_group {port} {
  global port_groups
  if {[dict exists $port_groups $port]} {
    return [dict get $port_groups $port]
  }
  return other
}
set port_groups [dict create]
if {$level eq "lane"} {
  source constraints/lane_budgets.tcl
  dict for {group budget} $lane_pin_groups {
    foreach port [get_ports -quiet [dict get $budget ports]] {
      dict set port_groups [get_name $port] $group
    }
  }
}

# Time the stage
set classes [dict create]
if {$timed} {
  set ::clock_tree_built [expr {[string match 4_* $stage] || [string match 5_* $stage] || [string match 6_* $stage]}]
  source constraints/$level.sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {[info exists ::env(VT_SPEF)] && $::env(VT_SPEF) ne ""} {
    read_spef $::env(VT_SPEF)
  } else {
    estimate_parasitics -placement
  }

  # Classify each endpoint's worst path
  # A path from a lane input counts with its input group, one to a lane output with its
  # output group, one from or to a memory with the memories, and the rest as inside.
  set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6]
  puts "Timed paths: [llength $path_ends]"
  set worst [dict create]
  set rows {}
  foreach path_end $path_ends {
    set slack [expr {1e12 * [$path_end slack]}]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set class inside
    if {[$start is_top_level_port]} {
      set class "input [port_group [get_name $start]]"
    } elseif {[$end is_top_level_port]} {
      set class "output [port_group [get_name $end]]"
    } elseif {[regexp {u_table|u_metadata} [get_full_name $start]] || [regexp {u_table|u_metadata} [get_full_name $end]]} {
      set class memory
    }
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
    dict incr endpoints $class
    set pins [lmap point [get_property $path_end points] {get_property $point pin}]
    lappend rows [list $slack $class $pins]
  }

  # Give each cell the class of its worst path
  foreach row [lsort -real -index 0 $rows] {
    lassign $row slack class pins
    foreach pin $pins {
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {![dict exists $classes $name]} {
        dict set classes $name [list $class $slack]
      }
    }
  }
  dict for {class slack} $worst {
    puts [format "Class %-22s endpoints %6d worst setup slack %7.1f ps" $class [dict get $endpoints $class] $slack]
  }
}

# Write the table
set stream [open $::env(VT_OUT) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  set name [$inst getName]
  set class -
  set slack -
  if {[dict exists $classes $name]} {
    lassign [dict get $classes $name] class slack
  }
  puts $stream [join [list $name $master $class $slack] \t]
}
close $stream
puts "Wrote $::env(VT_OUT)"
