# Hold repair cells by endpoint class
# One corner a session: CENSUS_CORNER, CENSUS_LIBS, CENSUS_DB and CENSUS_SPEF name the
# corner, its libraries, the routed database and its parasitics.
set corner $::env(CENSUS_CORNER)
set level $::env(DESIGN_NAME)
puts "Hold census of $level, corner $corner"

# Read the routed level and time it against its built tree
foreach library $::env(CENSUS_LIBS) {
  read_liberty $library
}
read_db $::env(CENSUS_DB)
read_spef $::env(CENSUS_SPEF)
set ::clock_tree_built 1
source constraints/$level.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Compare the flow's port-budget reference with the mean arrival on extracted wires
set flow_sdc [file rootname $::env(CENSUS_DB)].sdc
set stream [open $flow_sdc]
set flow_text [read $stream]
close $stream
if {![regexp -- {-clock \[get_clocks \{clk\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $flow_text -> flow_reference]} {
  error "no clk reference pin in $flow_sdc"
}
set mean [mean_clock_arrival clk]
set flow_arrival [get_property [get_pins $flow_reference] arrival_max_rise]
set flow_early [get_property [get_pins $flow_reference] arrival_min_rise]
puts [format "Reference pin arrival early %.1f late %.1f" $flow_early $flow_arrival]
puts [format "Reference: mean clk arrival %.1f ps, flow's reference %s at %.1f ps (%+.1f ps)" \
  $mean $flow_reference $flow_arrival [expr {$flow_arrival - $mean}]]

# Classify masters
proc kind {master} {
  set name [$master getName]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $name]} {
    return register
  }
  if {[string match fake* $name]} {
    return memory
  }
  if {$name eq "lane"} {
    return block
  }
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  return logic
}

# Follow a net back through buffers to what drives it
proc source_of {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set kind [kind [$inst getMaster]]
    if {$kind ne "buffer"} {
      return [list $kind [$inst getName]/[[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

# Follow a net forward through hold buffers to the pins that it ends on
proc ends_of {net} {
  set ends {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        continue
      }
      lappend ends [list [kind [$inst getMaster]] [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $ends
}

# Class of one hold chain, from its end and its source
proc class_of {ends source} {
  lassign $source source_kind source_name
  foreach end $ends {
    lassign $end kind name
    if {[string match */SI $name] || [string match */scan_in* $name] || [string match scan_out* $name]} {
      return "scan paths"
    }
  }
  if {$source_kind eq "port" && [string match scan_in* $source_name]} {
    return "scan paths"
  }
  foreach end $ends {
    lassign $end kind name
    if {$kind eq "memory"} {
      return "memory inputs"
    }
    if {$kind eq "block"} {
      return "lane inputs"
    }
  }
  if {$source_kind eq "port"} {
    if {[regexp {^(rd_|cand_|query_|surv_)} $source_name]} {
      return "south-edge inputs"
    }
    if {[string match ahb_* $source_name]} {
      return "AHB inputs"
    }
    if {[regexp {^(ret_|meta_|table_|live_|hold$)} $source_name]} {
      return "lane inputs"
    }
    return "other inputs"
  }
  if {$source_kind eq "block"} {
    return "lane outputs"
  }
  if {$source_kind eq "memory"} {
    return "memory outputs"
  }
  foreach end $ends {
    lassign $end kind name
    if {$kind eq "port"} {
      return "output ports"
    }
  }
  return "register to register"
}

# Collect the hold chains
set classes {}
set chain_cells {}
set chain_area {}
set chain_ends {}
set heads {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set driver_hold 0
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^hold[0-9]+$} [[$iterm getInst] getName]]} {
      set driver_hold 1
    }
  }
  if {!$driver_hold} {
    lappend heads $inst
  }
}
set hold_cells 0
set hold_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Count each chain's cells under the class of its head
proc chain_members {head} {
  set members [list $head]
  set queue [list $head]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set next [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^hold[0-9]+$} [$next getName]]} {
        lappend members $next
        lappend queue $next
      }
    }
  }
  return $members
}
foreach head $heads {
  set source [source_of [[$head findITerm A] getNet]]
  set ends [ends_of [[$head findITerm Y] getNet]]
  set class [class_of $ends $source]
  set members [chain_members $head]
  dict incr chain_cells $class [llength $members]
  if {![dict exists $chain_area $class]} {
    dict set chain_area $class 0.0
  }
  foreach member $members {
    set master [$member getMaster]
    dict set chain_area $class [expr {[dict get $chain_area $class] + \
      double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  foreach end $ends {
    dict lappend chain_ends $class [lindex $end 1]
  }
}

# Report the placed cells by kind, fill and tap cells and hardened blocks left out
set kinds {}
set hold_masters {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]]} continue
  set name [$inst getName]
  if {[regexp {^spare_[0-9]{2}_} $name]} {
    set kind spare
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set kind hold
    dict incr hold_masters [$master getName]
  } elseif {[regexp {^(clkbuf|clkload|clkinv|cts)} $name]} {
    set kind clock
  } elseif {[regexp {^(input|output)[0-9]+$} $name] || [string match port_* $name]} {
    set kind port
  } elseif {[regexp {^(rebuffer|load_slew|split|wire|max_|remap|gate_clone|fanout)} $name]} {
    set kind repair
  } else {
    set kind synthesized
  }
  dict incr kinds $kind
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set placed 0
dict for {kind count} $kinds {
  incr placed $count
}
set spares [expr {[dict exists $kinds spare] ? [dict get $kinds spare] : 0}]
puts [format "Placed cells: %d, %d of them spare (%.2f%%) (%s)" $placed $spares [expr {100.0 * $spares / $placed}] \
  [join [lmap {kind count} $kinds {string cat $kind " " $count}] {, }]]
puts [format "Placed cell area: %.1f um2" $cell_area]
puts "Hold cells by master: $hold_masters"
puts [format "Hold cells: %d of %d placed cells (%.1f%%), %.1f um2" $hold_cells $placed \
  [expr {100.0 * $hold_cells / $placed}] $hold_area]
puts [format "%-22s %7s %9s %9s %10s %10s %10s" class cells "area um2" endpoints "slack ps" "launch ps" "capture ps"]

# Worst hold path of each class with the clock arrivals on both sides
proc clock_arrival {pin side} {
  if {$pin eq "" || $pin eq "NULL"} {
    return "n/a"
  }
  return [format %.1f [get_property $pin arrival_${side}_rise]]
}
foreach class [lsort [dict keys $chain_cells]] {
  set names [lsort -unique [dict get $chain_ends $class]]
  set pins {}
  foreach name $names {
    if {[string first / $name] >= 0} {
      lappend pins [get_pins $name]
    } else {
      lappend pins [get_ports $name]
    }
  }
  set worst ""
  set worst_slack 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst $pin
    }
  }
  set launch "n/a"
  set capture "n/a"
  set path [find_timing_paths -path_delay min -to $worst]
  if {[llength $path] > 0} {
    set start [get_property $path startpoint]
    set clock_pin [get_property $path endpoint_clock_pin]
    if {$clock_pin ne ""} {
      set capture [clock_arrival $clock_pin max]
    }
    set start_cell [get_cells -quiet -of_objects $start]
    if {$start_cell ne "" && [get_pins -quiet [get_full_name $start_cell]/CLK] ne ""} {
      set launch [clock_arrival [get_pins [get_full_name $start_cell]/CLK] min]
    } elseif {$start_cell ne "" && [get_pins -quiet [get_full_name $start_cell]/clk] ne ""} {
      set launch [clock_arrival [get_pins [get_full_name $start_cell]/clk] min]
    } else {
      set launch "port"
    }
  }
  puts [format "%-22s %7d %9.1f %9d %10.1f %10s %10s" $class [dict get $chain_cells $class] \
    [dict get $chain_area $class] [llength $pins] $worst_slack $launch $capture]
  if {[llength $path] > 0} {
    report_checks -path_delay min -to $worst -format full_clock_expanded -digits 1
  }
  dict set class_pins $class $pins
}

# Hold slack of the same endpoints with the hold cells taken out, on estimated wires
set names [lmap inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { $inst getName } else { continue }
}]
if {[llength $names] == 0} {
  error "no hold cells found"
}
remove_buffers {*}$names
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts [format "%-22s %10s %10s %12s" class "slack ps" failing "total ps"]
dict for {class pins} $class_pins {
  set worst 1e9
  set failing 0
  set total 0.0
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  puts [format "Without hold cells: %-22s %10.1f %10d %12.1f" $class $worst $failing $total]
}
