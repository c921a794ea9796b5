# Port budget table of both levels

# Engine port groups in the memory controller's terms
set engine_port_groups {
  read_return0     {ports {rd_ret0_*}}
  read_return1     {ports {rd_ret1_*}}
  read_return2     {ports {rd_ret2_*}}
  read_return3     {ports {rd_ret3_*}}
  read_requests    {ports {rd_req_*}}
  candidate_intake {ports {cand_*}}
  query_load       {ports {query_*}}
  survivor_output  {ports {surv_*}}
  ahb_lite         {ports {ahb_*}}
  test             {ports {test_mode scan_en scan_in[*] scan_out[*]}}
  core_reset       {ports {rst_n}}
}

# Take the lane pin groups and their budgets from the constraints
set budget_file [file join [file dirname [file normalize [info script]]] .. constraints lane_budgets.tcl]
if {![file readable $budget_file]} {
  error "$budget_file is missing"
}
set reader [interp create -safe]
$reader invokehidden source $budget_file
set lane_pin_groups [$reader eval {set lane_pin_groups}]
interp delete $reader
set lane_groups_from "the lane pin groups of constraints/lane_budgets.tcl"
puts "Lane groups: $lane_groups_from"

# Read a file whole, failing when it is missing or empty
proc read_text {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Signal pins of a LEF macro with their direction, in the LEF's order
proc lef_ports {path} {
  set ports {}
  set name ""
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set direction ""
      set use SIGNAL
    } elseif {$name ne "" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
    } elseif {$name ne "" && [regexp {^\s*USE\s+(\S+)} $line -> use]} {
    } elseif {$name ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $name} {
      if {$use ni {POWER GROUND}} {
        dict set ports $name [string tolower $direction]
      }
      set name ""
    }
  }
  if {![dict size $ports]} {
    error "$path has no signal pins"
  }
  return $ports
}

# Port delays as the timer wrote them, read by running the constraints in a safe interpreter
proc timed_delays {path} {
  set reader [interp create -safe]
  foreach command {get_ports get_clocks get_pins get_lib_cells} {
    $reader alias $command apply {{args} {lindex $args end}}
  }
  foreach command {current_design set_clock_uncertainty set_propagated_clock set_max_delay set_min_delay
      set_false_path set_multicycle_path set_load set_driving_cell set_input_transition set_timing_derate
      set_max_transition set_max_capacitance set_max_fanout set_disable_timing set_clock_groups
      set_clock_latency set_clock_transition set_units} {
    $reader alias $command apply {{args} {}}
  }
  set ::timed [dict create clocks {} cases {} delays {}]
  $reader alias create_clock apply {{args} {
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    dict set ::timed clocks [lindex $args end] $name
  }}
  $reader alias set_case_analysis apply {{value ports} {
    foreach port $ports { dict set ::timed cases $port $value }
  }}
  foreach kind {input output} {
    $reader alias set_${kind}_delay apply {{kind args} {
      set value [lindex $args 0]
      set sides {min max}
      set clock ""
      set reference "-"
      set options [lrange $args 1 end-1]
      while {[llength $options]} {
        set options [lassign $options option]
        switch -- $option {
          -clock { set options [lassign $options clock] }
          -reference_pin { set options [lassign $options reference] }
          -min { set sides min }
          -max { set sides max }
          -add_delay {}
          default { error "set_${kind}_delay with $option can't be read into the table" }
        }
      }
      foreach port [lindex $args end] {
        if {[dict exists $::timed delays $port $kind clock] && [dict get $::timed delays $port $kind clock] ne $clock} {
          error "$port has $kind delays on two clocks, which the table can't hold"
        }
        foreach side $sides {
          dict set ::timed delays $port $kind clock $clock
          dict set ::timed delays $port $kind reference $reference
          dict set ::timed delays $port $kind $side $value
        }
      }
    }} $kind
  }
  $reader eval [read_text $path]
  interp delete $reader
  return $::timed
}

# Mean clock arrival of each clock and corner
proc arrivals {path} {
  set means {}
  foreach line [split [read_text $path] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3 || ![string is double [lindex $line 2]]} {
      error "$path: can't read '$line'"
    }
    lassign $line corner clock mean
    dict set means $clock $corner $mean
  }
  return $means
}

# Write a port list as buses with bit ranges
proc bus_list {ports} {
  set buses {}
  foreach port $ports {
    if {[regexp {^(.+)\[([0-9]+)\]$} $port -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      dict set buses $port {}
    }
  }
  set words {}
  foreach bus [lsort [dict keys $buses]] {
    set bits [lsort -integer -decreasing [dict get $buses $bus]]
    if {![llength $bits]} {
      lappend words $bus
      continue
    }
    set high [lindex $bits 0]
    set low $high
    foreach bit [lrange $bits 1 end] {
      if {$bit == $low - 1} {
        set low $bit
        continue
      }
      lappend words [expr {$high == $low ? "$bus\[$high\]" : "$bus\[$high:$low\]"}]
      set high $bit
      set low $bit
    }
    lappend words [expr {$high == $low ? "$bus\[$high\]" : "$bus\[$high:$low\]"}]
  }
  return [join $words " "]
}

proc picoseconds {value} {
  if {$value eq "-"} {
    return -
  }
  return [format %.1f $value]
}

# Rows of one level: one for each group and clock, split where the delays differ
proc level_rows {level groups sdc lef arrival} {
  set ports [lef_ports $lef]
  set timed [timed_delays $sdc]
  set means [arrivals $arrival]
  set clock_ports [dict keys [dict get $timed clocks]]
  puts "$level: [dict size $ports] signal pins, [llength $clock_ports] clocks, [dict size [dict get $timed delays]] ports with delays"

  # Place every port in exactly one group
  set member {}
  dict for {group entry} $groups {
    foreach pattern [dict get $entry ports] {
      set glob [string map {[ \\[ ] \\]} $pattern]
      set found 0
      foreach port [dict keys $ports] {
        if {![string match $glob $port]} continue
        incr found
        if {[dict exists $member $port] && [dict get $member $port] ne $group} {
          error "$level port $port is in groups [dict get $member $port] and $group"
        }
        dict set member $port $group
      }
      if {!$found} {
        error "$level group $group: $pattern matches no port"
      }
    }
  }
  foreach port [dict keys $ports] {
    if {![dict exists $member $port] && $port ni $clock_ports} {
      error "$level port $port is in no group"
    }
  }

  # Collect each group's ports by clock and reference
  set rows {}
  dict for {group entry} $groups {
    set buckets {}
    dict for {port direction} $ports {
      if {![dict exists $member $port] || [dict get $member $port] ne $group} continue
      if {$direction ni {input output}} {
        error "$level port $port has direction '$direction'"
      }
      set clock -
      set reference -
      set pair {- -}
      if {[dict exists $timed delays $port $direction]} {
        set delay [dict get $timed delays $port $direction]
        foreach side {min max} {
          if {![dict exists $delay $side]} {
            error "$level port $port has no $side $direction delay"
          }
        }
        set clock [dict get $delay clock]
        set reference [dict get $delay reference]
        set pair [list [dict get $delay min] [dict get $delay max]]
      }
      dict lappend buckets [list $clock $reference] [list $port $direction $pair]
    }
    dict for {key members} $buckets {
      lassign $key clock reference
      set pairs {input {} output {}}
      foreach item $members {
        lassign $item port direction pair
        dict lappend pairs $direction $pair
      }
      set split [expr {[llength [lsort -unique [dict get $pairs input]]] > 1 ||
        [llength [lsort -unique [dict get $pairs output]]] > 1}]
      set parts {}
      foreach item $members {
        lassign $item port direction pair
        set part [expr {$split ? "$direction $pair" : "all"}]
        dict lappend parts $part $item
      }
      dict for {part items} $parts {
        set values {input {- -} output {- -}}
        set names {}
        foreach item $items {
          lassign $item port direction pair
          dict set values $direction $pair
          lappend names $port
        }
        set row [list $level $group $clock $reference]
        foreach direction {input output} {
          foreach value [dict get $values $direction] {
            lappend row [picoseconds $value]
          }
        }
        foreach corner {slow typical fast} {
          if {$clock eq "-"} {
            lappend row -
          } elseif {![dict exists $means $clock $corner]} {
            error "$level has no mean arrival of $clock at $corner"
          } else {
            lappend row [picoseconds [dict get $means $clock $corner]]
          }
        }
        lappend row [bus_list $names]
        lappend rows $row
      }
    }
  }
  return $rows
}

# Build both levels' rows
set rows {}
foreach {level groups} [list lane $lane_pin_groups engine $engine_port_groups] {
  set prefix BUDGET_[string toupper $level]
  lappend rows {*}[level_rows $level $groups $::env(${prefix}_SDC) $::env(${prefix}_LEF) $::env(${prefix}_ARRIVAL)]
}

# Write the table with aligned columns
set heading {level group clock reference input_min input_max output_min output_max arrival_slow arrival_typical arrival_fast ports}
set widths {}
foreach column [lrange $heading 0 end-1] {
  lappend widths [string length $column]
}
foreach row $rows {
  set index 0
  foreach value [lrange $row 0 end-1] {
    lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
    incr index
  }
}
proc aligned {row widths} {
  set text ""
  foreach value [lrange $row 0 end-1] width $widths {
    append text [format "%-*s  " $width $value]
  }
  return [append text [lindex $row end]]
}
set stream [open $::env(BUDGET_TABLE) w]
puts $stream "# Generated by make handoff (scripts/handoff_budgets.tcl) from the functional constraints as timed after the clock tree"
puts $stream "# Times in ps. Delays count from the clock's arrival at the reference pin, the register nearest the mean arrival,"
puts $stream "# or from the clock's edge where the reference is -. Arrivals are the clock's mean arrival at the level's registers"
puts $stream "# at each corner, which the parent's tree must match. Ports without a delay (held by case analysis) have clock -."
puts $stream "# Lane rows follow $lane_groups_from."
puts $stream "# [aligned $heading $widths]"
foreach row $rows {
  puts $stream "  [aligned $row $widths]"
}
close $stream
puts "Budget table: [llength $rows] rows in $::env(BUDGET_TABLE)"
