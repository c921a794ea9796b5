# Repair cell census

# Read the mode and the margins in ps
set level $::env(DESIGN_NAME)
set mode census
if {[info exists ::env(REPAIR_MODE)]} {
  set mode $::env(REPAIR_MODE)
}
if {$mode ni {names census trial}} {
  error "REPAIR_MODE must be names, census or trial, not $mode"
}
set output_dir $::env(REPAIR_OUT)
file mkdir $output_dir
set margin 10.0
if {[info exists ::env(REPAIR_MARGIN)]} {
  set margin $::env(REPAIR_MARGIN)
}
set hold_margin 0.0
if {[info exists ::env(REPAIR_HOLD_MARGIN)]} {
  set hold_margin $::env(REPAIR_HOLD_MARGIN)
}
puts "Repair census of $level, mode $mode"

# Name the kinds as the hold census does
proc census_kind {inst} {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]]} {
    return ""
  }
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  if {[regexp {^(clkbuf|clkload|clkinv|cts)} $name]} {
    return clock
  }
  if {[regexp {^(input|output)[0-9]+$} $name] || [string match port_* $name]} {
    return port
  }
  if {[regexp {^(rebuffer|load_slew|split|wire|max_|remap|gate_clone|fanout)} $name]} {
    return repair
  }
  return synthesized
}

proc repair_kind {name} {
  if {[regexp {^(load_slew|wire|max_|fanout)} $name]} {
    return slew
  }
  if {[regexp {^(rebuffer|split)} $name]} {
    return setup
  }
  return rebuilt
}
set kind_labels {slew "slew and capacitance buffers" setup "setup buffers" rebuilt "rebuilt gates"}

# Write the repair cells of one stage
if {$mode eq "names"} {
  read_db $::env(REPAIR_DB)
  set stream [open $::env(REPAIR_NAMES) w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[census_kind $inst] eq "repair"} {
      puts $stream [$inst getName]
      incr count
    }
  }
  close $stream
  puts "Repair cells in [file tail $::env(REPAIR_DB)]: $count, written to $::env(REPAIR_NAMES)"
  exit 0
}

# Read the routed level at one corner
foreach library $::env(REPAIR_LIBS) {
  read_liberty $library
}
read_db $::env(REPAIR_DB)
read_spef $::env(REPAIR_SPEF)
set ::clock_tree_built 1
source constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Split a kit cell name into function, drive and threshold
proc cell_parts {master_name} {
  if {![regexp {^(.+?)(x[0-9p]+[a-z]*)_ASAP7_75t_(SL|L|R)$} $master_name -> base drive vt]} {
    return [list $master_name 0 ""]
  }
  regsub {^x} $drive "" drive
  regsub {[a-z]+$} $drive "" drive
  set drive [string map {p .} $drive]
  if {[string index $drive 0] eq "."} {
    set drive 0$drive
  }
  return [list $base $drive [dict get {R RVT L LVT SL SLVT} $vt]]
}

proc is_pass_cell {inst} {
  if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}]
}

# Count the placed cells by kind
set kinds {}
set repair_cells {}
set repair_pass {}
foreach inst [$block getInsts] {
  set kind [census_kind $inst]
  if {$kind eq ""} continue
  dict incr kinds $kind
  if {$kind eq "repair"} {
    set name [$inst getName]
    dict set repair_cells $name [repair_kind $name]
    if {[repair_kind $name] ne "rebuilt" && [is_pass_cell $inst]} {
      dict set repair_pass $name 1
    }
  }
}
set placed [tcl::mathop::+ {*}[dict values $kinds]]
puts "Placed cells: $placed ([join [lmap {kind count} $kinds {string cat $kind " " $count}] {, }])"

# Compare with the hold census
if {[info exists ::env(REPAIR_HOLD_LOG)]} {
  set stream [open $::env(REPAIR_HOLD_LOG)]
  set text [read $stream]
  close $stream
  if {![regexp {Placed cells: ([0-9]+) \(([^)]*)\)} $text -> hold_placed hold_kinds]} {
    error "no placed cell line in $::env(REPAIR_HOLD_LOG)"
  }
  set differences {}
  foreach item [split $hold_kinds ,] {
    lassign [string trim $item] kind count
    set ours [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    if {$ours != $count} {
      lappend differences "$kind $ours against $count"
    }
  }
  if {$hold_placed != $placed} {
    lappend differences "placed $placed against $hold_placed"
  }
  if {[llength $differences] == 0} {
    puts "Hold census agreement: all kinds equal ($hold_placed placed)"
  } else {
    puts "Hold census difference: [join $differences {, }]"
  }
}

# Read the synthesized masters
set synthesis_masters {}
set stream [open $::env(REPAIR_SYNTH)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s+(\S+_ASAP7_75t_(?:R|L|SL))\s+\\?(\S+)\s*\($} $line -> master name]} {
    dict set synthesis_masters $name $master
  } elseif {[regexp {_ASAP7_75t_} $line] && ![regexp {^\s*//} $line]} {
    error "unparsed netlist line: $line"
  }
}
close $stream
puts "Synthesized kit cells: [dict size $synthesis_masters]"

# Sort the synthesized cells that repair changed in place
set resized {}
set resize_counts {}
set register_changes {}
set unchanged 0
set unmatched 0
foreach inst [$block getInsts] {
  if {[census_kind $inst] ne "synthesized"} continue
  set name [$inst getName]
  set plain [string map {\\ ""} $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $synthesis_masters $plain]} {
    incr unmatched
    continue
  }
  set from [dict get $synthesis_masters $plain]
  if {$from eq $master} {
    incr unchanged
    continue
  }
  lassign [cell_parts $from] from_base from_drive from_vt
  lassign [cell_parts $master] base drive vt
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $base]} {
    dict incr register_changes [expr {$vt eq $from_vt ? "scan swap or size" : "threshold $from_vt to $vt"}]
    continue
  }
  if {$base ne $from_base} {
    dict incr resize_counts "function changed"
    continue
  }
  set change {}
  if {$drive > $from_drive} {
    lappend change "sized up"
  } elseif {$drive < $from_drive} {
    lappend change "sized down"
  }
  if {$vt ne $from_vt} {
    lappend change "$from_vt to $vt"
  }
  set label [join $change ", "]
  dict incr resize_counts $label
  dict set resized $name [list $from $master $label]
}
puts "Synthesized cells unchanged $unchanged, not in the netlist $unmatched"
puts "Resized gates: [dict size $resized]"
foreach {label count} [lsort -stride 2 -index 1 -integer -decreasing $resize_counts] {
  puts [format "  %-28s %6d" $label $count]
}
foreach {label count} $register_changes {
  puts [format "  registers, %-17s %6d" $label $count]
}

# Name the units
if {$level eq "engine"} {
  set unit_patterns {
    foot {^(u_foot\.|u_reset_sync\.|reset_core\$)}
    intake {^(u_intake\.|u_threshold_table\.|u_query_load\.)}
    {lane stages 0-1} {^gen_stage\[[01]\]\.}
    {lane stages 2-3} {^gen_stage\[[23]\]\.}
    merge {^u_merge\.}
    {sorted queue} {^u_sorted_queue\.}
    {output buffer} {^u_output_buffer\.}
    registers {^(u_registers\.|u_ahb_slave\.)}
  }
} else {
  set unit_patterns {
    {return FIFO} {^(u_fifo\.|\w+_reg(\[\d+\])?\$|reset\$)}
    decode {^u_decode\.}
    slices {^g_table\[\d\]\.u_slice\.}
    accumulate {^(u_accumulate\.|u_finish\.)}
    control {^u_control\.}
    memories {^(u_metadata\.|g_table\[\d\]\.u_table\.)}
  }
}
source constraints/lane_budgets.tcl

proc pin_group {pin_name} {
  regsub {\[[0-9]+\]$} [string map {\\ ""} $pin_name] "" base
  dict for {group budget} $::lane_pin_groups {
    foreach pattern [dict get $budget ports] {
      regsub {\[\*\]$} $pattern "" pattern
      if {$pattern eq $base} {
        return $group
      }
    }
  }
  return other
}

proc port_unit {name} {
  if {$::level eq "lane"} {
    return "spine [pin_group $name]"
  }
  foreach {unit pattern} {
    "read port" {^rd_} "host port" {^(cand_|query_|surv_)} "AHB port" {^(ahb_|hclk)}
    "scan port" {^(scan_|test_mode)}
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return "other port"
}

proc block_unit {name} {
  if {[regexp {^u_lane([0-9])$} $name -> index]} {
    return [expr {$index < 2 ? "lanes 0-1" : "lanes 2-3"}]
  }
  return block
}

# Give each cell its unit by name
# The database keeps the escapes of bus brackets in names, so they are matched without.
set unit {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {label pattern} $unit_patterns {
    if {[regexp $pattern [string map {\\ ""} $name]]} {
      dict set unit $name $label
      break
    }
  }
}
puts "Cells with a unit by name: [dict size $unit]"

# Infer the unit of unnamed logic and buffers from its loads, else its drivers
# Blocks take no part, so that the lanes do not claim the spine's logic at their pins.
set fanout {}
set fanin {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]]} continue
    if {[$iterm isOutputSignal]} {
      lappend drivers [$inst getName]
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE CLK}} {
      lappend loads [$inst getName]
    }
  }
  if {[llength $drivers] != 1 || [llength $loads] > 64 || [llength $loads] == 0} continue
  set driver [lindex $drivers 0]
  dict lappend fanout $driver {*}$loads
  foreach load $loads {
    dict lappend fanin $load $driver
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach graph [list $fanout $fanin] {
    while {1} {
      set found {}
      dict for {cell neighbours} $graph {
        if {[dict exists $unit $cell]} continue
        set votes {}
        foreach neighbour $neighbours {
          if {[dict exists $unit $neighbour]} {
            dict incr votes [dict get $unit $neighbour]
          }
        }
        if {[dict size $votes] == 0} continue
        set best ""
        set most 0
        dict for {label count} $votes {
          if {$count > $most} {
            set best $label
            set most $count
          }
        }
        dict set found $cell $best
      }
      if {[dict size $found] == 0} break
      set unit [dict merge $unit $found]
      set changed 1
    }
  }
}
puts "Cells with a unit after inference: [dict size $unit]"

proc inst_unit {inst} {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "BLOCK" && $::level eq "engine"} {
    return [block_unit $name]
  }
  if {[dict exists $::unit $name]} {
    return [dict get $::unit $name]
  }
  return unassigned
}

# Follow a net back through buffers to the unit that drives it
proc driver_unit {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [port_unit [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    if {![is_pass_cell $inst]} {
      return [inst_unit $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return undriven
}

# Follow a net forward through buffers to the units of its loads
proc load_units {net} {
  set units {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0 && [dict size $seen] < 256} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set units [port_unit [$bterm getName]] 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_pass_cell $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] getType] eq "BLOCK" && $::level eq "engine"} {
        dict set units [block_unit [$inst getName]] 1
      } else {
        dict set units [inst_unit $inst] 1
      }
    }
  }
  return [lsort [dict keys $units]]
}

proc pair_label {driver loads} {
  if {[llength $loads] > 2} {
    return "$driver to several units"
  }
  if {[llength $loads] == 0} {
    return "$driver to nothing"
  }
  return "$driver to [join $loads { and }]"
}

proc band {length} {
  if {$length < 20} {
    return "under 20 um"
  } elseif {$length < 50} {
    return "20 to 50 um"
  } elseif {$length <= 100} {
    return "50 to 100 um"
  }
  return "over 100 um"
}

# Find the blocks that wires may cross
set block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Measure a net's routed length by layer, and whether it crosses a block
proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list {} 0]
  }
  set layers {}
  set crosses 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] == 2} {
        lassign $previous x0 y0
        lassign $point x1 y1
        dict set layers $layer [expr {([dict exists $layers $layer] ? [dict get $layers $layer] : 0) + abs($x1 - $x0) + abs($y1 - $y0)}]
        if {!$crosses} {
          foreach box $::block_boxes {
            lassign $box bx0 by0 bx1 by1
            if {max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} {
              set crosses 1
              break
            }
          }
        }
      }
      set previous $point
    }
  }
  odb::delete_dbWireDecoder $decoder
  return [list $layers $crosses]
}

# Find the root of each repair cell's net, back through repair buffers
proc tree_root {inst} {
  set name [$inst getName]
  if {![dict exists $::repair_pass $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [list iterm $iterm]
      }
    }
    error "repair cell $name has no output"
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list bterm $bterm]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none $net]
    }
    set inst [$driver getInst]
    if {![dict exists $::repair_pass [$inst getName]]} {
      return [list iterm $driver]
    }
  }
  error "repair buffer chain too deep at $name"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Collect a tree's nets, buffers and loads
proc pin_point {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  return [list $x $y]
}

# Collect a tree's nets, buffers and loads, and its reach from the root in um
proc tree_walk {root_net root_point} {
  set nets {}
  set buffers {}
  set leaves {}
  set reach 0
  lassign $root_point root_x root_y
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [lsearch -exact $nets $net] >= 0} continue
    lappend nets $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend leaves [$bterm getName]
        lassign [pin_point $bterm] x y
        set reach [expr {max($reach, abs($x - $root_x) + abs($y - $root_y))}]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $::repair_pass [$inst getName]]} {
        lappend buffers [$inst getName]
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend leaves [pin_name $iterm]
        lassign [pin_point $iterm] x y
        set reach [expr {max($reach, abs($x - $root_x) + abs($y - $root_y))}]
      }
    }
  }
  return [list $nets $buffers $leaves [expr {double($reach) / [$::block getDbUnitsPerMicron]}]]
}

# Describe the tree of every repair cell
puts "Building the nets of [dict size $repair_cells] repair cells"
set trees {}
set cell_tree {}
foreach name [dict keys $repair_cells] {
  set inst [$block findInst $name]
  lassign [tree_root $inst] root_type root
  switch $root_type {
    iterm {
      set root_name [pin_name $root]
      set root_net [$root getNet]
    }
    bterm {
      set root_name [$root getName]
      set root_net [$root getNet]
    }
    default {
      set root_name "undriven [$root getName]"
      set root_net $root
    }
  }
  dict set cell_tree $name $root_name
  if {[dict exists $trees $root_name]} continue
  if {$root_type in {iterm bterm}} {
    set root_point [pin_point $root]
  } else {
    set root_point [pin_point [lindex [$root_net getITerms] 0]]
  }
  lassign [tree_walk $root_net $root_point] nets buffers leaves reach
  set layers {}
  set crosses 0
  set unrouted 0
  foreach net $nets {
    lassign [wire_shape $net] net_layers net_crosses
    if {[dict size $net_layers] == 0} {
      incr unrouted
    }
    dict for {layer length} $net_layers {
      dict incr layers $layer $length
    }
    set crosses [expr {$crosses || $net_crosses}]
  }
  set length [expr {[tcl::mathop::+ 0 {*}[dict values $layers]] / double($dbu)}]
  set into 0
  set units {}
  foreach leaf $leaves {
    if {[string first / $leaf] >= 0} {
      set load_inst [$block findInst [file dirname $leaf]]
      if {[[$load_inst getMaster] getType] eq "BLOCK"} {
        set into 1
      }
    }
  }
  set driver [driver_unit $root_net]
  set loads [load_units $root_net]
  dict set trees $root_name [dict create nets [llength $nets] buffers $buffers leaves $leaves reach $reach \
    length $length layers $layers crosses $crosses into $into unrouted $unrouted \
    driver $driver loads $loads pair [pair_label $driver $loads] band [band $length]]
}
puts "Repair nets: [dict size $trees]"

# Read the stage that added each repair cell
set cell_stage {}
if {[info exists ::env(REPAIR_STAGE_NAMES)]} {
  foreach file $::env(REPAIR_STAGE_NAMES) {
    set stage [file rootname [file tail $file]]
    set stream [open $file]
    foreach name [split [string trim [read $stream]] \n] {
      if {[dict exists $repair_cells $name] && ![dict exists $cell_stage $name]} {
        dict set cell_stage $name $stage
      }
    }
    close $stream
  }
}
proc stage_of {name} {
  if {[dict exists $::cell_stage $name]} {
    return [dict get $::cell_stage $name]
  }
  return unknown
}

# Class of a path's endpoint
proc endpoint_class {pin_name} {
  if {[string first / $pin_name] < 0} {
    return [port_unit $pin_name]
  }
  set inst [$::block findInst [file dirname $pin_name]]
  if {$inst eq "NULL"} {
    return "unknown"
  }
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    if {$::level eq "engine" && [regexp {^u_lane([0-9])$} [$inst getName] -> index]} {
      return "lane $index [pin_group [file tail $pin_name]]"
    }
    return "memories"
  }
  if {[string match ICG* $master]} {
    return "clock gates in [inst_unit $inst]"
  }
  return "registers in [inst_unit $inst]"
}

proc output_pin {name} {
  set inst [$::block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [pin_name $iterm]]
    }
  }
  error "no output pin on $name"
}

proc slack_of {pin {side max}} {
  if {$pin eq ""} {
    return INF
  }
  set slack [get_property $pin slack_$side]
  if {$slack eq "INF" || $slack > 1e29} {
    return INF
  }
  return $slack
}

proc slack_bin {slack} {
  if {$slack eq "INF"} {
    return "unconstrained"
  }
  foreach {limit label} {0 "under 0" 10 "0 to 10" 50 "10 to 50" 100 "50 to 100" 200 "100 to 200"} {
    if {$slack < $limit} {
      return $label
    }
  }
  return "over 200"
}

# Time every repair cell on the routed wires
set cell_slack {}
set cell_end {}
if {$mode eq "census"} {
  puts "Timing [dict size $repair_cells] repair cells on routed wires"
  set timed 0
  foreach name [dict keys $repair_cells] {
    set pin [output_pin $name]
    set slack [slack_of $pin]
    dict set cell_slack $name $slack
    if {$slack eq "INF"} {
      dict set cell_end $name [list "" "unconstrained"]
      continue
    }
    set worst ""
    set worst_slack 1e30
    foreach path [find_timing_paths -through $pin -path_delay max] {
      set path_slack [get_property $path slack]
      if {$path_slack < $worst_slack} {
        set worst_slack $path_slack
        set worst [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst eq ""} {
      error "no path through $name with slack $slack"
    }
    dict set cell_end $name [list $worst [endpoint_class $worst]]
    incr timed
    if {$timed % 1000 == 0} {
      puts "  $timed timed"
    }
  }
}

# Count a table by two keys
proc tally {table_name args} {
  upvar 1 $table_name table
  set key [join [lrange $args 0 end-1] \t]
  dict incr table $key [lindex $args end]
}

proc print_table {title table {limit 0}} {
  puts $title
  set rows [lsort -stride 2 -index 1 -integer -decreasing $table]
  set shown 0
  set rest 0
  foreach {key count} $rows {
    incr shown
    if {$limit > 0 && $shown > $limit} {
      incr rest $count
      continue
    }
    puts [format "  %6d  %s" $count [join [split $key \t] " | "]]
  }
  if {$rest > 0} {
    puts [format "  %6d  %s" $rest "other"]
  }
}

# Write the tables of cells and nets
set stream [open $output_dir/cells.tsv w]
puts $stream [join {cell kind master threshold stage net length_um fanout layers driver loads band slack_ps endpoint endpoint_class} \t]
dict for {name kind} $repair_cells {
  set tree [dict get $trees [dict get $cell_tree $name]]
  set master [[[$block findInst $name] getMaster] getName]
  lassign [cell_parts $master] base drive vt
  set slack ""
  if {[dict exists $cell_slack $name]} {
    set slack [dict get $cell_slack $name]
    if {$slack ne "INF"} {
      set slack [format %.1f $slack]
    }
  }
  lassign [expr {[dict exists $cell_end $name] ? [dict get $cell_end $name] : {"" ""}}] end class
  puts $stream [join [list $name $kind $master $vt [stage_of $name] [dict get $cell_tree $name] \
    [format %.1f [dict get $tree length]] [llength [dict get $tree leaves]] [join [dict keys [dict get $tree layers]] ,] \
    [dict get $tree driver] [join [dict get $tree loads] ,] [dict get $tree band] \
    $slack $end $class] \t]
}
close $stream
set stream [open $output_dir/resized.tsv w]
puts $stream [join {cell synthesized final change} \t]
dict for {name entry} $resized {
  puts $stream [join [concat [list $name] $entry] \t]
}
close $stream
puts "Wrote $output_dir/cells.tsv and $output_dir/resized.tsv"

# Report the repair cells by kind, master, threshold and stage
if {$mode eq "census"} {
  set by_kind {}
  set by_master {}
  set by_vt {}
  set by_stage {}
  dict for {name kind} $repair_cells {
    set master [[[$block findInst $name] getMaster] getName]
    lassign [cell_parts $master] base drive vt
    tally by_kind [dict get $kind_labels $kind] 1
    tally by_master [dict get $kind_labels $kind] $master 1
    tally by_vt [dict get $kind_labels $kind] $vt 1
    tally by_stage [dict get $kind_labels $kind] [stage_of $name] 1
  }
  print_table "Repair cells by kind ([dict size $repair_cells]):" $by_kind
  print_table "Repair cells by kind and threshold:" $by_vt
  print_table "Repair cells by kind and stage that added them:" $by_stage
  print_table "Repair cells by kind and master:" $by_master
}

# Report the nets by kind, unit pair, length band and layer
set kind_of_tree {}
dict for {name kind} $repair_cells {
  dict set kind_of_tree [dict get $cell_tree $name] $kind 1
}
if {$mode eq "census"} {
  set net_pairs {}
  set cell_pairs {}
  set net_bands {}
  set cell_bands {}
  set layer_use {}
  set layer_length {}
  set block_use {}
  set fanouts {}
  dict for {name kind} $repair_cells {
    set tree [dict get $trees [dict get $cell_tree $name]]
    tally cell_pairs [dict get $kind_labels $kind] [dict get $tree pair] 1
    tally cell_bands [dict get $kind_labels $kind] [dict get $tree band] 1
  }
  dict for {root tree} $trees {
    foreach kind [dict keys [dict get $kind_of_tree $root]] {
      set label [dict get $kind_labels $kind]
      tally net_pairs $label [dict get $tree pair] 1
      tally net_bands $label [dict get $tree band] 1
      tally block_use $label [expr {[dict get $tree into] ? "into a block" : "not into a block"}] \
        [expr {[dict get $tree crosses] ? "crosses a block" : "beside the blocks"}] 1
      set fanout [llength [dict get $tree leaves]]
      tally fanouts $label [expr {$fanout == 1 ? "1" : $fanout <= 4 ? "2 to 4" : $fanout <= 16 ? "5 to 16" : "over 16"}] 1
      dict for {layer length} [dict get $tree layers] {
        tally layer_use $label $layer 1
        tally layer_length $label $layer [expr {int($length / $dbu)}]
      }
    }
  }
  print_table "Repair nets by kind and length band:" $net_bands
  print_table "Repair cells by kind and length band of their net:" $cell_bands
  print_table "Repair nets by kind and fanout:" $fanouts
  print_table "Repair nets by kind and layer used:" $layer_use
  print_table "Routed length (um) of repair nets by kind and layer:" $layer_length
  print_table "Repair nets by kind and blocks:" $block_use
  print_table "Repair nets by kind and unit pair:" $net_pairs 40
  print_table "Repair cells by kind and unit pair:" $cell_pairs 40

  # Report the paths the repair cells serve
  set slack_bins {}
  set classes {}
  dict for {name kind} $repair_cells {
    set label [dict get $kind_labels $kind]
    tally slack_bins $label [slack_bin [dict get $cell_slack $name]] 1
    tally classes $label [lindex [dict get $cell_end $name] 1] 1
  }
  print_table "Repair cells by kind and routed setup slack through them (ps):" $slack_bins
  print_table "Repair cells by kind and endpoint class of their worst path:" $classes 60

  # Find the repeater spacing of the strong buffers on each upper layer
  # The resizer's model gives the delay of a buffer driving a wire into its own input;
  # the best spacing is the length with the least delay per um, within the slew limit.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set spacing {}
  puts "Repeater spacing at this corner (length um, delay ps, ps per mm, slew-limited length um):"
  foreach cell_name {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} {
    set cell [get_lib_cells */$cell_name]
    if {[llength $cell] != 1} {
      error "no single library cell $cell_name"
    }
    foreach layer {M4 M5 M6 M7} {
      set_wire_rc -signal -layer $layer
      set best_length 0
      set best_rate 1e30
      set best_delay 0
      for {set length 20} {$length <= 600} {incr length 10} {
        set delay [expr {[rsz::buffer_wire_delay $cell [expr {$length * 1e-6}]] * 1e12}]
        if {$delay / $length < $best_rate} {
          set best_rate [expr {$delay / $length}]
          set best_length $length
          set best_delay $delay
        }
      }
      set slew_length [expr {[rsz::find_buffer_max_wire_length $cell] * 1e6}]
      dict set spacing $cell_name $layer $best_length
      puts [format "  %s on %s: best spacing %d um, %.1f ps a segment, %.0f ps per mm, slew limit at %.0f um" \
        $cell_name $layer $best_length $best_delay [expr {$best_rate * 1000}] $slew_length]
    }
  }

  # Report the long nets, the stage of their repeaters and a planned scheme
  # A planned net takes a BUFx4 at the best spacing of its longest layer, M4's below M4,
  # over its reach, the longest way from its driver to a load.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set long_cells {}
  set long_nets {}
  set plans {}
  dict for {name kind} $repair_cells {
    set tree [dict get $trees [dict get $cell_tree $name]]
    if {[dict get $tree length] <= 50} continue
    tally long_cells [dict get $kind_labels $kind] [stage_of $name] [dict get $tree pair] 1
  }
  dict for {root tree} $trees {
    if {[dict get $tree length] <= 50} continue
    set top [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict get $tree layers]] 0]
    tally long_nets [dict get $tree pair] [dict get $tree band] "mostly $top" 1
    set layer [expr {$top in {M4 M5 M6 M7} ? $top : "M4"}]
    set step [dict get $spacing BUFx4_ASAP7_75t_R $layer]
    set reach [dict get $tree reach]
    set planned [expr {max(0, int(ceil($reach / $step)) - 1)}]
    set reach_band [expr {$reach < 100 ? "reach under 100 um" : $reach < 200 ? "reach 100 to 200 um" : $reach < 300 ? "reach 200 to 300 um" : "reach over 300 um"}]
    tally plans nets [dict get $tree pair] 1
    tally plans "repair buffers now" [dict get $tree pair] [llength [dict get $tree buffers]]
    tally plans "planned BUFx4" [dict get $tree pair] $planned
    tally plans $reach_band all 1
    tally plans nets all 1
    tally plans "repair buffers now" all [llength [dict get $tree buffers]]
    tally plans "planned BUFx4" all $planned
    if {$planned > 0} {
      tally plans "nets that need a repeater" all 1
    }
  }
  print_table "Repair cells on nets over 50 um by kind, stage and unit pair:" $long_cells 50
  print_table "Nets over 50 um with repair cells by unit pair, band and longest layer:" $long_nets 50
  print_table "Nets over 50 um: repair buffers now and planned BUFx4 repeaters:" $plans 60
  set stream [open $output_dir/nets.tsv w]
  puts $stream [join {root kinds nets repeaters fanout length_um reach_um layers crosses_block into_block driver loads} \t]
  dict for {root tree} $trees {
    set layer_text [join [lmap {layer length} [dict get $tree layers] {format "%s:%.1f" $layer [expr {double($length) / $dbu}]}] ,]
    puts $stream [join [list $root [join [dict keys [dict get $kind_of_tree $root]] ,] [dict get $tree nets] \
      [llength [dict get $tree buffers]] [llength [dict get $tree leaves]] [format %.1f [dict get $tree length]] \
      [format %.1f [dict get $tree reach]] $layer_text [dict get $tree crosses] [dict get $tree into] [dict get $tree driver] [join [dict get $tree loads] ,]] \t]
  }
  close $stream
  puts "Wrote $output_dir/nets.tsv"
  puts "Repair census of $level done"
  exit 0
}

# Trial: read the buffers to remove and the gates to size back
set removals {}
if {[info exists ::env(REPAIR_REMOVE)] && $::env(REPAIR_REMOVE) ne ""} {
  set stream [open $::env(REPAIR_REMOVE)]
  foreach name [split [string trim [read $stream]] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name to remove"
    }
    if {![dict exists $repair_pass $name] || ![string match BUF* [[$inst getMaster] getName]]} {
      error "$name is not a repair buffer"
    }
    lappend removals $name
  }
  close $stream
}
set swaps {}
if {[info exists ::env(REPAIR_RESIZE)] && $::env(REPAIR_RESIZE) ne ""} {
  set stream [open $::env(REPAIR_RESIZE)]
  foreach line [split [string trim [read $stream]] \n] {
    if {[string trim $line] eq ""} continue
    lassign $line name master
    if {![dict exists $resized $name]} {
      error "$name is not a resized gate"
    }
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
      error "no library cell $master for $name"
    }
    dict set swaps $name $master
  }
  close $stream
}
if {[llength $removals] == 0 && [dict size $swaps] == 0} {
  error "trial without buffers to remove or gates to size"
}
puts "Trial: [llength $removals] buffers to remove, [dict size $swaps] gates to size back"

# Note the pins that judge each net and gate
# A load that gets a slower edge passes it on to its own outputs, whichever input
# switches, so the outputs of combinational loads are timed with the net and the pins
# of their nets are checked against the limits.
# Give an empty result for the pins of buffers the trial took out
proc sta_pin {name} {
  if {[string first / $name] >= 0} {
    return [get_pins -quiet $name]
  }
  return [get_ports -quiet $name]
}

proc load_pins {leaf} {
  if {[string first / $leaf] < 0} {
    return [list [list $leaf] [list $leaf]]
  }
  set inst [$::block findInst [file dirname $leaf]]
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
    return [list [list $leaf] [list $leaf]]
  }
  set timed {}
  set checked [list $leaf]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    lappend timed [pin_name $iterm]
    lappend checked [pin_name $iterm]
    if {[$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend checked [pin_name $load]
      }
    }
  }
  return [list $timed $checked]
}

set judged {}
foreach name $removals {
  set root [dict get $cell_tree $name]
  if {[dict exists $judged $root]} continue
  set tree [dict get $trees $root]
  set timed [list $root]
  set checked [list $root]
  foreach leaf [dict get $tree leaves] {
    lassign [load_pins $leaf] leaf_timed leaf_checked
    lappend timed {*}$leaf_timed
    lappend checked {*}$leaf_checked
  }
  foreach buffer [dict get $tree buffers] {
    lappend checked $buffer/A $buffer/Y
  }
  dict set judged $root [list [lsort -unique $timed] [lsort -unique $checked]]
}
dict for {name master} $swaps {
  set inst [$block findInst $name]
  set timed {}
  set checked {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    lappend checked [pin_name $iterm]
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend timed [pin_name $iterm]
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      lassign [load_pins [pin_name $load]] leaf_timed leaf_checked
      lappend timed {*}$leaf_timed
      lappend checked {*}$leaf_checked
    }
  }
  dict set judged $name [list [concat [lindex $timed 0] [lsort -unique [lrange $timed 1 end]]] [lsort -unique $checked]]
}

# Read the slack of each judged pin, and the pins that break a limit
proc slacks {} {
  set result {}
  dict for {key pins} $::judged {
    set setup {}
    set hold {}
    foreach pin [lindex $pins 0] {
      lappend setup [slack_of [sta_pin $pin]]
      lappend hold [slack_of [sta_pin $pin] min]
    }
    dict set result $key [list $setup $hold]
  }
  return $result
}

proc violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -digits 1
  }
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line in {"max slew" "max capacitance"} || [string match Pin* $line] || [regexp {^-+$} $line]} continue
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> pin limit value slack state]} {
      error "unparsed limit line: $line"
    }
    if {$state eq "VIOLATED"} {
      dict set pins [string map {\\ ""} $pin] 1
    }
  }
  return $pins
}

proc design_figures {} {
  return [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

set routed [slacks]

# Estimate the wires from the stored routes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(HOLD_DELAY_CELLS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion
estimate_parasitics -global_routing
set before [slacks]
set violations_before [violations]
set figures_before [design_figures]
puts [format "Before, estimated: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f, slew and capacitance violations %d" \
  {*}$figures_before [dict size $violations_before]]

# Take out the buffers and size the gates back
global_route -start_incremental
if {[llength $removals] > 0} {
  remove_buffers {*}$removals
}
dict for {name master} $swaps {
  replace_cell $name $master
}
global_route -end_incremental
estimate_parasitics -global_routing
set kept [lmap name $removals {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]
puts "Buffers that stayed: [llength $kept]"
set after [slacks]
set violations_after [violations]
set figures_after [design_figures]
puts [format "After, estimated: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f, slew and capacitance violations %d" \
  {*}$figures_after [dict size $violations_after]]
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
puts "Pins over their slew or capacitance limit: [lrange [dict keys $violations_after] 0 19]"

# Judge each net and gate
# The gain at a pin is its estimated slack before less after, and the slack projected on
# the routed wires is the routed slack less that gain. Unconstrained nets are left
# unjudged, since they are the test ports' nets under case analysis. Hold is judged the
# same way, since buffers and slow cells on short paths also pad hold.
proc projection {routed_slacks befores afters} {
  set root_gain ""
  set projected INF
  set estimated INF
  foreach routed_slack $routed_slacks slack_before $befores slack_after $afters {
    if {$routed_slack eq "INF" || $slack_before eq "INF" || $slack_after eq "INF"} {
      if {$root_gain eq ""} {
        set root_gain INF
      }
      continue
    }
    set gain [expr {$slack_before - $slack_after}]
    if {$root_gain eq ""} {
      set root_gain $gain
    }
    set projected [expr {$projected eq "INF" ? $routed_slack - $gain : min($projected, $routed_slack - $gain)}]
    set estimated [expr {$estimated eq "INF" ? $slack_after : min($estimated, $slack_after)}]
  }
  return [list $root_gain $projected $estimated]
}

proc judge {key} {
  lassign [dict get $::judged $key] timed checked
  set broken 0
  foreach pin $checked {
    if {[dict exists $::violations_after [string map {\\ ""} $pin]]} {
      set broken 1
    }
  }
  lassign [dict get $::routed $key] routed_setup routed_hold
  lassign [dict get $::before $key] before_setup before_hold
  lassign [dict get $::after $key] after_setup after_hold
  lassign [projection $routed_setup $before_setup $after_setup] root_gain projected estimated
  lassign [projection $routed_hold $before_hold $after_hold] hold_gain hold_projected hold_estimated
  set root_routed [lindex $routed_setup 0]
  set constrained [expr {$root_routed ne "INF" && $projected ne "INF"}]
  set hold_ok [expr {$hold_projected eq "INF" || $hold_projected >= $::hold_margin}]
  set hold_estimate_ok [expr {$hold_estimated eq "INF" || $hold_estimated >= $::hold_margin}]
  set timing_ok [expr {$constrained && $projected >= $::margin && $hold_ok}]
  set estimate_ok [expr {$constrained && $estimated >= $::margin && $hold_estimate_ok}]
  return [list $root_routed $root_gain $projected $estimated $broken [expr {$timing_ok && !$broken}] \
    [expr {$estimate_ok && !$broken}] $hold_projected [expr {!$hold_ok}]]
}

proc figure {value} {
  if {$value eq "INF" || $value eq ""} {
    return INF
  }
  return [format %.1f $value]
}

set verdicts [open $output_dir/verdicts.tsv w]
puts $verdicts [join {item kind pair cells routed_ps gain_ps projected_ps estimated_after_ps broken pass pass_on_estimate hold_projected_ps} \t]
set passed_cells {}
set estimate_cells {}
set counts {}
set pair_counts {}
set tree_cells {}
foreach name $removals {
  dict lappend tree_cells [dict get $cell_tree $name] $name
}
dict for {root cells} $tree_cells {
  set tree [dict get $trees $root]
  set stayed [lmap name $cells {expr {$name in $kept ? $name : [continue]}}]
  lassign [judge $root] routed_slack gain projected slack_after broken pass estimate_pass hold_projected hold_broken
  if {[llength $stayed] > 0} {
    set pass 0
    set estimate_pass 0
  }
  set kind [dict get $repair_cells [lindex $cells 0]]
  set label [dict get $kind_labels $kind]
  set pair [dict get $tree pair]
  foreach name $cells {
    tally counts $label tried 1
    tally pair_counts $label $pair tried 1
    if {$routed_slack ne "INF" && $gain ne "INF" && $gain < $routed_slack} {
      tally counts $label "routed slack above gain" 1
    }
    if {$routed_slack eq "INF"} {
      tally counts $label unconstrained 1
    }
    if {$broken} {
      tally counts $label "slew or capacitance broken" 1
    }
    if {$hold_broken} {
      tally counts $label "hold broken" 1
    }
    if {$pass} {
      tally counts $label removable 1
      tally pair_counts $label $pair removable 1
      lappend passed_cells $name
    }
    if {$estimate_pass} {
      tally counts $label "removable on estimate alone" 1
      lappend estimate_cells $name
    }
  }
  puts $verdicts [join [list $root $label $pair [join $cells ,] [figure $routed_slack] \
    [figure $gain] [figure $projected] [figure $slack_after] $broken $pass $estimate_pass [figure $hold_projected]] \t]
}
dict for {name master} $swaps {
  lassign [dict get $resized $name] from final change
  lassign [judge $name] routed_slack gain projected slack_after broken pass estimate_pass hold_projected hold_broken
  set pair [inst_unit [$block findInst $name]]
  set label "resized gates, $change"
  tally counts $label tried 1
  tally pair_counts "resized gates" $pair tried 1
  if {$routed_slack ne "INF" && $gain ne "INF" && $gain < $routed_slack} {
    tally counts $label "routed slack above gain" 1
  }
  if {$broken} {
    tally counts $label "slew or capacitance broken" 1
  }
  if {$hold_broken} {
    tally counts $label "hold broken" 1
  }
  if {$pass} {
    tally counts $label removable 1
    tally pair_counts "resized gates" $pair removable 1
    lappend passed_cells "$name $master"
  }
  if {$estimate_pass} {
    tally counts $label "removable on estimate alone" 1
    lappend estimate_cells "$name $master"
  }
  puts $verdicts [join [list $name $label $pair "$final to $master" [figure $routed_slack] \
    [figure $gain] [figure $projected] [figure $slack_after] $broken $pass $estimate_pass [figure $hold_projected]] \t]
}
close $verdicts

# Report the trial
print_table "Trial at margin $margin ps, by kind:" $counts
print_table "Trial at margin $margin ps, by kind and unit pair:" $pair_counts
set stream [open $output_dir/passed.txt w]
puts $stream [join $passed_cells \n]
close $stream
set stream [open $output_dir/passed_estimate.txt w]
puts $stream [join $estimate_cells \n]
close $stream
puts "Passed on the estimate alone: [llength $estimate_cells], written to $output_dir/passed_estimate.txt"
puts "Passed: [llength $passed_cells] of [expr {[llength $removals] + [dict size $swaps]}], written to $output_dir/passed.txt"
puts "Repair trial of $level done"
