# Clock skew and insertion delay at the lane boundary
set corner $::env(FLAT_CORNER)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
puts "Lane boundary clock of engine, corner $corner, mode func"

# Set the limits in ps
# About 5% of the 943 ps period, the window that port registers keep around the mean arrival.
set skew_limit 50
# Half the skew limit, because a view that is off moves every balanced engine register with it.
set insertion_limit 25

# Read the misses listed in tb/pending under a key of their own
set listed {}
set pending_file [file join [file dirname [file normalize [info script]]] .. tb pending]
if {[file readable $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} {
      lappend listed $key
    }
  }
  close $channel
}

# Count and print a verdict, a listed miss as open
set passed 0
set failed 0
set open 0
proc verdict {ok text {key ""}} {
  if {$ok} {
    incr ::passed
    puts "PASS $text"
  } elseif {$key ne "" && $key in $::listed} {
    incr ::open
    puts "OPEN $text (listed in tb/pending as $key)"
  } else {
    incr ::failed
    puts "FAIL $text"
  }
}

# Stop on a check that can't run
proc give_up {text} {
  verdict 0 $text
  puts "Lane boundary clock, corner $::corner: FAIL ($::failed of [expr {$::passed + $::failed}] items)"
  exit 1
}

# Check the inputs are there
set view_file $::env(FLAT_VIEWS)/lane_$corner.lib
set inputs [list $::env(FLAT_ENGINE)/engine.v $::env(FLAT_ENGINE)/engine.spef \
  $::env(FLAT_LANE)/lane.v $::env(FLAT_LANE)/lane.spef $view_file]
set extra_sdc ""
if {[info exists ::env(LANE_BOUNDARY_SDC)] && $::env(LANE_BOUNDARY_SDC) ne ""} {
  set extra_sdc $::env(LANE_BOUNDARY_SDC)
  lappend inputs $extra_sdc
}
foreach file $inputs {
  if {![file readable $file]} {
    give_up "input file $file is missing"
  }
}

# Read cells, memories and both netlists
# The lane's LEF is left out, so each lane links to its own netlist, not to its abstract.
puts "Reading netlists and parasitics"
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
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE)/lane.spef
}

# Time against the built trees
set ::clock_tree_built 1
source constraints/engine_func.sdc
if {$extra_sdc ne ""} {
  puts "Adding constraints from $extra_sdc"
  source $extra_sdc
}
set_propagated_clock [all_clocks]

# Read a clock tree arc of the lane's view
proc view_arc {text type} {
  set pin_pattern {pin\s*\(\s*"?clk"?\s*\)\s*\{}
  set type_pattern "timing_type\\s*:\\s*$type\\s*;"
  set value_pattern {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"}
  if {![regexp -indices $pin_pattern $text pin]} {
    return {}
  }
  if {![regexp -indices -start [lindex $pin 1] $type_pattern $text arc]} {
    return {}
  }
  if {![regexp -start [lindex $arc 1] $value_pattern $text -> template values]} {
    return {}
  }
  set values [split [string map {" " ""} $values] ,]
  set index {}
  if {$template ne "scalar"} {
    set template_pattern "lu_table_template\\s*\\(\\s*$template\\s*\\)\\s*\\{(\[^\}\]*)\\}"
    if {![regexp $template_pattern $text -> body]} {
      return {}
    }
    if {![regexp {variable_1\s*:\s*input_net_transition} $body]} {
      return {}
    }
    if {![regexp {index_1\s*\(\s*"([^"]*)"} $body -> index]} {
      return {}
    }
    set index [split [string map {" " ""} $index] ,]
  }
  foreach value [concat $index $values] {
    if {![string is double -strict $value]} {
      return {}
    }
  }
  if {[llength $values] != max(1, [llength $index])} {
    return {}
  }
  return [list $index $values]
}

# Look up a one-dimensional table, straight lines beyond its ends
proc table_value {table slew} {
  lassign $table index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < [llength $index] - 2 && $slew > [lindex $index $i+1]} {
    incr i
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Read the view of this corner
puts "Reading the view $view_file"
set channel [open $view_file]
set text [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
  give_up "view $view_file: time unit not found"
}
set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
foreach side {min max} {
  set view_table($side) [view_arc $text ${side}_clock_tree_path]
  if {$view_table($side) eq {}} {
    give_up "view $view_file: no ${side}_clock_tree_path arc on clk"
  }
}

# Read a timing figure of a pin
proc pin_figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    give_up "[get_full_name $pin]: $property unreadable ($value)"
  }
  return $value
}

# Take a clock arrival midway between early and late
# Skew is taken between these midpoints, as the port budgets take arrivals, so that the
# 5% derates on a shared tree do not count as skew.
proc mid_arrival {pin} {
  expr {([pin_figure $pin arrival_min_rise] + [pin_figure $pin arrival_max_rise]) / 2.0}
}

# Collect register and memory clock pins
set clock_pins {}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
puts "Register and memory clock pins on clk: [dict size $clock_pins]"

# Name the lane that holds a cell, empty in the spine
proc lane_of {cell} {
  set top [lindex [split $cell /] 0]
  if {$top in $::lanes} {
    return $top
  }
  return ""
}

# Measure skew on register paths through a lane's pins
proc boundary_skews {lane direction} {
  set pins [get_pins -filter "direction == $direction" $lane/*]
  set paths [find_timing_paths -path_delay min -through $pins -group_path_count 100000 \
    -endpoint_path_count 8 -unique_paths_to_endpoint]
  set skews {}
  foreach path $paths {
    if {[get_name [get_property $path startpoint_clock]] ne "clk"} continue
    if {[get_name [get_property $path endpoint_clock]] ne "clk"} continue
    set launch_cell [get_full_name [[get_property $path startpoint] instance]]
    if {![dict exists $::clock_pins $launch_cell]} continue
    set launch [dict get $::clock_pins $launch_cell]
    set capture_cell [get_full_name [[get_property $path endpoint] instance]]
    if {![dict exists $::clock_pins $capture_cell]} continue
    set capture [dict get $::clock_pins $capture_cell]
    set launch_lane [lane_of $launch_cell]
    set capture_lane [lane_of $capture_cell]
    if {$direction eq "input" && ($launch_lane ne "" || $capture_lane ne $lane)} continue
    if {$direction eq "output" && ($launch_lane ne $lane || $capture_lane ne "")} continue
    set key [list [get_full_name $launch] [get_full_name $capture]]
    dict set skews $key [expr {[mid_arrival $capture] - [mid_arrival $launch]}]
  }
  return $skews
}

# Measure each lane
foreach lane $lanes {
  puts "Measuring $lane"
  set clock_pin [get_pins $lane/clk]
  set figure($lane,pin_early) [pin_figure $clock_pin arrival_min_rise]
  set figure($lane,pin_late) [pin_figure $clock_pin arrival_max_rise]

  # Take the insertion delay in the flat design
  set early {}
  set late {}
  set memories 0
  dict for {cell pin} $clock_pins {
    if {[lane_of $cell] ne $lane} continue
    lappend early [pin_figure $pin arrival_min_rise]
    lappend late [pin_figure $pin arrival_max_rise]
    if {[get_property [$pin instance] is_memory]} {
      incr memories
    }
  }
  if {[llength $early] == 0 || $memories == 0} {
    give_up "$lane: [llength $early] register clock pins, $memories memory clock pins found"
  }
  set figure($lane,sinks) [llength $early]
  set figure($lane,flat_min) [expr {[tcl::mathfunc::min {*}$early] - $figure($lane,pin_early)}]
  set figure($lane,flat_max) [expr {[tcl::mathfunc::max {*}$late] - $figure($lane,pin_late)}]

  # Look up the view at this pin's slew
  foreach side {min max} {
    set slew [pin_figure $clock_pin slew_${side}_rise]
    set figure($lane,view_$side) [expr {$scale * [table_value $view_table($side) $slew]}]
  }

  # Measure skew in each direction
  foreach {direction name} {input into output out} {
    set skews [boundary_skews $lane $direction]
    set figure($lane,count_$name) [dict size $skews]
    if {[dict size $skews] == 0} continue
    set values [dict values $skews]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set worst [expr {abs($low) > abs($high) ? $low : $high}]
    set figure($lane,range_$name) [format "%+.1f..%+.1f (%d)" $low $high [dict size $skews]]
    set figure($lane,worst_$name) $worst
    foreach {pair skew} $skews {
      if {$skew == $worst} {
        puts "  worst skew $name: [lindex $pair 0] to [lindex $pair 1]"
        break
      }
    }
  }
}

# Report the table
puts ""
puts [format "%-8s %15s %17s %17s %13s %24s %24s" lane "clk pin (ps)" "flat ins min/max" \
  "view ins min/max" "difference" "skew into lane (paths)" "skew out of lane (paths)"]
foreach lane $lanes {
  set columns [list $lane $figure($lane,pin_early) $figure($lane,pin_late)]
  lappend columns $figure($lane,flat_min) $figure($lane,flat_max) $figure($lane,view_min) $figure($lane,view_max)
  lappend columns [expr {$figure($lane,flat_min) - $figure($lane,view_min)}]
  lappend columns [expr {$figure($lane,flat_max) - $figure($lane,view_max)}]
  foreach name {into out} {
    if {$figure($lane,count_$name) > 0} {
      lappend columns $figure($lane,range_$name)
    } else {
      lappend columns none
    }
  }
  puts [format "%-8s %7.1f:%-7.1f %8.1f/%-8.1f %8.1f/%-8.1f %+6.1f/%+-6.1f %24s %24s" {*}$columns]
}
puts ""

# Judge each item
foreach lane $lanes {
  foreach side {min max} {
    set flat $figure($lane,flat_$side)
    set view $figure($lane,view_$side)
    set difference [expr {$flat - $view}]
    verdict [expr {abs($difference) <= $insertion_limit}] [format \
      "%s insertion delay %s %.1f ps against the view's %.1f, difference %+.1f (limit %g), %d clock pins" \
      $lane $side $flat $view $difference $insertion_limit $figure($lane,sinks)] lane_insertion_delay
  }
  foreach {name text} {into "into the lane" out "out of the lane"} {
    if {$figure($lane,count_$name) == 0} {
      verdict 0 "$lane skew $text: no register-to-register path found"
      continue
    }
    set worst $figure($lane,worst_$name)
    verdict [expr {abs($worst) <= $skew_limit}] [format "%s skew %s worst %+.1f ps over %d paths (limit %g)" \
      $lane $text $worst $figure($lane,count_$name) $skew_limit] lane_boundary_skew
  }
}

# Give the verdict
set total [expr {$passed + $failed + $open}]
if {$failed > 0} {
  puts "Lane boundary clock, corner $corner: FAIL ($failed of $total items, $open open)"
  exit 1
}
puts "Lane boundary clock, corner $corner: PASS ($total items, $open open)"
