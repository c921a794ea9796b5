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

# Count the port budgets from the engine's own registers, as at the engine's level
# Take for each clock the engine register whose nominal arrival is nearest the mean of
# the engine's registers, the lanes' left out, and read the constraints again.
set ::flat_references {}
foreach clock {clk hclk} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[string match u_lane* $name]} continue
    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne $clock} continue
    lappend arrivals [list $name [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]]
  }
  if {[llength $arrivals] == 0} {
    error "no engine register on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set nearest [lindex [lsort -real -index 1 [lmap entry $arrivals {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]}]] 0 0]
  dict set ::flat_references $clock $nearest
  puts [format "Engine reference for %s: %s, mean arrival %.1f ps over %d registers" $clock $nearest $mean [llength $arrivals]]
}
source constraints/engine.sdc
set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Add the bad input's constraints, when given
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  source $::env(FLAT_EXTRA_SDC)
}

# Report worst slack and total negative slack
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Judge the worst setup and hold slack. A slack that is not a finite number means that
# no path was timed, which fails too.
set slack_failures 0
foreach {side name} {max setup min hold} {
  set slack [worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts "FAIL flat $name slack, corner $corner, mode $mode: no timed path ($slack)"
    incr slack_failures
  } elseif {$slack < 0} {
    puts [format "FAIL flat %s slack, corner %s, mode %s: %.1f ps" $name $corner $mode $slack]
    incr slack_failures
  } else {
    puts [format "Flat %s slack, corner %s, mode %s: %.1f ps" $name $corner $mode $slack]
  }
}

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
# Report the paths through the cells that a change took, and those through the clock nets
# that it rerouted
if {[info exists ::env(FLAT_CHANGE)] && $::env(FLAT_CHANGE) ne ""} {
  set taken {}
  set nets {}
  set clocks {}
  set text ""
  foreach file $::env(FLAT_CHANGE) {
    set stream [open $file]
    append text [read $stream] \n
    close $stream
  }
  foreach line [split $text \n] {
    switch [lindex $line 0] {
      taken { lappend taken [lindex $line 1] }
      rerouted {
        lappend nets [lindex $line 1]
        if {[lindex $line 2] eq "CLOCK"} {
          lappend clocks [lindex $line 1]
        }
      }
    }
  }
  if {![llength $taken]} {
    error "no taken cells in $::env(FLAT_CHANGE)"
  }
  set outputs [get_pins -of_objects [get_cells $taken] -filter "direction == output"]
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -through $outputs] 0]
    if {$path eq ""} {
      error "no $side path through the taken cells"
    }
    puts [format "Change paths: worst %s slack %.1f ps through %d taken cells, to %s" $side \
      [get_property $path slack] [llength $taken] [get_full_name [get_property $path endpoint]]]
  }
  puts "Change paths, every taken cell's worst setup and hold:"
  foreach name $taken {
    set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set setup [get_property [lindex [find_timing_paths -path_delay max -through $pins] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -through $pins] 0] slack]
    puts [format "  %-28s setup %7.1f ps  hold %7.1f ps" $name $setup $hold]
  }
  puts "Change: [llength $nets] rerouted nets, [llength $clocks] of them clock nets: $clocks"
  foreach net $clocks {
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    puts "Rerouted clock net $net, [llength $loads] loads:"
    report_checks -path_delay max -through $loads -format end -digits 1
    report_checks -path_delay min -through $loads -format end -digits 1
  }
}

if {![info exists ::env(FLAT_QUIET)]} { report_checks -path_delay max -group_path_count 3 -digits 1 }
if {![info exists ::env(FLAT_QUIET)]} { report_checks -path_delay min -group_path_count 3 -digits 1 }

# Spine share of each lane pin group against its budget
# The share is what the spine takes of a path across the lane boundary, counted from the
# lane's mean clock arrival as the lane's constraints count it: the arrival at the lane's
# first cell of an input, and for an output what the spine's register needs after the
# lane's last cell. The mean is taken over the lane's registers.
set budget_file constraints/lane_budgets.tcl
if {[info exists ::env(FLAT_BUDGETS)]} {
  set budget_file $::env(FLAT_BUDGETS)
}
source $budget_file
set period [get_property [get_clocks clk] period]
# the lane's clock uncertainty, as its constraints set it
set setup_uncertainty 28.0
set hold_uncertainty 8.0
set failures 0

# Earliest and latest of a pin's rise and fall values, and the required times
proc pin_value {pin property pick} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {$value ne "" && [string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$values]
}

puts [format "%-8s %-13s %-6s %9s %9s %9s %9s   %s" lane group pins "in min" "in max" "out min" "out max" "budget in / out"]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set clock_pins [get_pins -of_objects [get_cells $lane/* -filter "ref_name =~ SDF*"] -filter "direction == input && name == CLK"]
  set early 0.0
  set late 0.0
  foreach pin $clock_pins {
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
  }
  set early [expr {$early / [llength $clock_pins]}]
  set late [expr {$late / [llength $clock_pins]}]
  puts [format "%s mean clock arrival %.1f ps early, %.1f ps late, over %d registers" $lane $early $late [llength $clock_pins]]

  dict for {group budget} $lane_pin_groups {
    lassign [dict get $budget input] input_min input_max
    lassign [dict get $budget output] output_min output_max
    if {$mode eq "shift"} {
      if {$input_max ne ""} {
        set input_max 3000
      }
      if {$output_max ne ""} {
        set output_max 3000
      }
      if {[dict exists $budget shift_input]} {
        lassign [dict get $budget shift_input] input_min input_max
      }
      if {[dict exists $budget shift_output]} {
        lassign [dict get $budget shift_output] output_min output_max
      }
    }
    set shares [dict create in_min "" in_max "" out_min "" out_max ""]
    set timed 0
    foreach port [dict get $budget ports] {
      foreach boundary [get_pins -quiet $lane/$port] {
        set port_name [string range [get_full_name $boundary] [string length $lane/] end]
        set net [get_nets -quiet $lane/$port_name]
        if {$net eq ""} continue
        set direction [get_property $boundary direction]
        foreach leaf [get_pins -quiet -of_objects $net] {
          if {[get_property $leaf is_hierarchical]} continue
          if {$direction eq "input" && [get_property $leaf direction] eq "input"} {
            set arrival_min [pin_value $leaf arrival_min min]
            set arrival_max [pin_value $leaf arrival_max max]
            if {$arrival_min eq "" || $arrival_max eq ""} continue
            incr timed
            set share_min [expr {$arrival_min - $early}]
            set share_max [expr {$arrival_max - $late}]
            if {[dict get $shares in_min] eq "" || $share_min < [dict get $shares in_min]} {
              dict set shares in_min $share_min
            }
            if {[dict get $shares in_max] eq "" || $share_max > [dict get $shares in_max]} {
              dict set shares in_max $share_max
            }
          }
          if {$direction eq "output" && [get_property $leaf direction] eq "output"} {
            set arrival_min [pin_value $leaf arrival_min min]
            set arrival_max [pin_value $leaf arrival_max max]
            set slack_min [pin_value $leaf slack_min min]
            set slack_max [pin_value $leaf slack_max min]
            if {$arrival_min eq "" || $slack_min eq "" || $arrival_max eq "" || $slack_max eq ""} continue
            incr timed
            set required_late [expr {$arrival_max + $slack_max}]
            set required_early [expr {$arrival_min - $slack_min}]
            set share_max [expr {$early + $period - $setup_uncertainty - $required_late}]
            set share_min [expr {$late + $hold_uncertainty - $required_early}]
            if {[dict get $shares out_min] eq "" || $share_min < [dict get $shares out_min]} {
              dict set shares out_min $share_min
            }
            if {[dict get $shares out_max] eq "" || $share_max > [dict get $shares out_max]} {
              dict set shares out_max $share_max
            }
          }
        }
      }
    }
    set shown {}
    foreach key {in_min in_max out_min out_max} {
      set value [dict get $shares $key]
      lappend shown [expr {$value eq "" ? "-" : [format %.1f $value]}]
    }
    puts [format "%-8s %-13s %6d %9s %9s %9s %9s   %s-%s / %s-%s" $lane $group $timed {*}$shown \
      $input_min $input_max $output_min $output_max]
    if {$timed == 0} {
      puts "FAIL $lane $group: no timed pin"
      incr failures
      continue
    }
    foreach {key bound sense} [list in_min $input_min ge in_max $input_max le out_min $output_min ge out_max $output_max le] {
      set value [dict get $shares $key]
      if {$value eq ""} continue
      if {$bound eq ""} {
        puts "FAIL $lane $group: $key share measured but no budget given"
        incr failures
        continue
      }
      if {($sense eq "ge" && $value < $bound) || ($sense eq "le" && $value > $bound)} {
        puts [format "FAIL %s %s %s share %.1f ps against budget %s ps" $lane $group $key $value $bound]
        incr failures
      }
    }
  }
}
if {$failures > 0} {
  puts "Lane pin-group budgets, corner $corner, mode $mode: FAIL ($failures)"
} else {
  puts "Lane pin-group budgets, corner $corner, mode $mode: PASS"
}

# Fail on either check
if {$slack_failures > 0 || $failures > 0} {
  puts "Flat timing, corner $corner, mode $mode: FAIL"
  exit 1
}
puts "Flat timing, corner $corner, mode $mode: PASS"
