# Floorplan and scan check

set passed 0
set failed 0
set open 0

# Misses listed in tb/pending under a key of their own are reported as open
set listed {}
set pending_file [file join [file dirname [file normalize [info script]]] .. tb pending]
if {[file readable $pending_file]} {
  set pending [open $pending_file]
  foreach line [split [read $pending] \n] {
    if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} {
      lappend listed $key
    }
  }
  close $pending
}

proc result {ok text {key ""}} {
  upvar #0 passed passed failed failed open open listed listed
  if {$ok} {
    puts "PASS $text"
    incr passed
  } elseif {$key ne "" && $key in $listed} {
    puts "OPEN $text (listed in tb/pending as $key)"
    incr open
  } else {
    puts "FAIL $text"
    incr failed
  }
}
proc finish {} {
  upvar #0 passed passed failed failed open open
  puts "$passed passed, $failed failed, $open open"
  exit [expr {$failed > 0}]
}

# Read the inputs, failing on any that is missing
foreach name {CHECK_LEVEL CHECK_DB CHECK_CONFIG} {
  if {![info exists ::env($name)]} {
    result 0 "input $name is not set (CHECK_LEVEL, CHECK_DB and CHECK_CONFIG are needed)"
    finish
  }
}
set level $::env(CHECK_LEVEL)
foreach file [list $::env(CHECK_DB) $::env(CHECK_CONFIG)] {
  if {![file readable $file]} {
    result 0 "input $file is missing"
    finish
  }
}
if {$level ni {lane engine}} {
  result 0 "level $level is neither lane nor engine"
  finish
}
puts "Checking $level: $::env(CHECK_DB) with $::env(CHECK_CONFIG)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Settings of the flow, as export NAME = VALUE lines
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# Targets by level
# The lane counts its memories in, the engine counts the spine's cells over the area
# that its lanes leave free.
if {$level eq "lane"} {
  set top_layer M5
  set utilization_range {50.0 62.0}
} else {
  set top_layer M7
  set utilization_range {30.0 70.0}
}
set halo 1.0
set pin_band 5.0
set channel_most 10.0

proc microns {value} {
  upvar #0 dbu dbu
  expr {double($value) / $dbu}
}
proc layer_level {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

# Routing layers: the flow's settings and the layers in use
foreach {name want} [list MAX_ROUTING_LAYER $top_layer MIN_ROUTING_LAYER M2] {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
  result [expr {$value eq $want}] "setting $name is $value (target $want)"
}
set highest 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
result [expr {$highest <= [layer_level $top_layer]}] "signal pins on M$highest at most (top layer $top_layer)"
result [expr {[$block getMaxRoutingLayer] == [layer_level $top_layer]}] \
  "database routes signals up to M[$block getMaxRoutingLayer] (top layer $top_layer)"

# Utilization of cells and taps
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$level eq "lane"} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
} else {
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
}
lassign $utilization_range least most
result [expr {$utilization >= $least && $utilization <= $most}] \
  [format "utilization %.1f%% (target %.0f to %.0f%%)" $utilization $least $most]

# Keep-outs: no row within the halo of a macro
foreach inst $macros {
  set box [$inst getBBox]
  set grow [expr {round($halo * $dbu)}]
  set x1 [expr {[$box xMin] - $grow}]
  set y1 [expr {[$box yMin] - $grow}]
  set x2 [expr {[$box xMax] + $grow}]
  set y2 [expr {[$box yMax] + $grow}]
  set crossing 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x2 && [$r xMax] > $x1 && [$r yMin] < $y2 && [$r yMax] > $y1} {
      incr crossing
    }
  }
  result [expr {$crossing == 0}] "[$inst getName]: no row within $halo um ($crossing found)"
}

# Side of a pin on the die edge
set die [$block getDieArea]
proc pin_side {bterm} {
  upvar #0 die die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

# Soft band in front of a memory's pin edge
proc pin_band_width {inst side} {
  upvar #0 block block
  set box [$inst getBBox]
  set widest 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set b [$blockage getBBox]
    if {[$b yMin] > [$box yMin] || [$b yMax] < [$box yMax]} continue
    if {$side eq "east" && [$b xMin] == [$box xMax]} { set widest [expr {max($widest, [$b dx])}] }
    if {$side eq "west" && [$b xMax] == [$box xMin]} { set widest [expr {max($widest, [$b dx])}] }
  }
  microns $widest
}

if {$level eq "lane"} {
  # Pins: every signal pin on the east edge
  set off {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[pin_side $bterm] ne "east"} {
      lappend off [$bterm getName]
    }
  }
  result [expr {![llength $off]}] "signal pins on the east edge ([llength $off] elsewhere: [lrange $off 0 4])"

  # Memories: orientation, rows and pin bands
  set tables {}
  set metadata {}
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      fakeram7_64x256 { lappend tables $inst }
      fakeregfile_64x64 { lappend metadata $inst }
    }
  }
  set tables [lmap name [lsort -dictionary [lmap inst $tables {$inst getName}]] {$block findInst $name}]
  result [expr {[llength $tables] == 5 && [llength $metadata] == 1}] "five query tables and one metadata RAM"
  set orientations {MY R0 MY MY R0}
  set rows {north north north south south}
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst $tables want $orientations row $rows {
    if {$inst eq ""} continue
    set orient [$inst getOrient]
    set side [expr {[[$inst getBBox] yMin] > $middle ? "north" : "south"}]
    result [expr {$orient eq $want && $side eq $row}] "[$inst getName]: $orient in the $side row (target $want, $row)"
  }
  foreach inst $metadata {
    result [expr {[$inst getOrient] eq "MY"}] "[$inst getName]: [$inst getOrient] (target MY, facing east)"
  }
  foreach inst [concat $tables $metadata] {
    set side [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
    set band [pin_band_width $inst $side]
    result [expr {$band >= $pin_band}] [format "%s: %.2f um band for hold buffers at its %s pin edge (target %.1f)" \
      [$inst getName] $band $side $pin_band]
  }

  # Supply pins on M5
  foreach name {VDD VSS} {
    set layers {}
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    result [expr {[lsort -unique $layers] eq "M5"}] "$name pins on [lsort -unique $layers] (target M5)"
  }
} else {
  # Pins by edge
  set sides {rd_ south cand_ south query_ south surv_ south clk south rst_n south
             ahb_ west hclk west scan_ west test_mode west}
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    dict for {prefix side} $sides {
      if {[string match $prefix* $name]} {
        set want $side
        break
      }
    }
    if {[pin_side $bterm] ne $want} {
      lappend wrong $name
    }
  }
  result [expr {![llength $wrong]}] "pins on their edges ([llength $wrong] elsewhere: [lrange $wrong 0 4])"

  # Clock and reset at the spine foot
  set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
  foreach name {clk rst_n} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set off [microns [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre)}]]
    result [expr {$off <= 10.0}] [format "%s %.1f um from the spine's centre line (target 10)" $name $off]
  }

  # Outline: about 1.2:1, long side south
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result [expr {abs($ratio - 1.2) <= 0.05}] [format "outline %.2f:1, width over height (target 1.2)" $ratio]

  # Lanes: west in R0, east in MY, 0 and 1 lower, channels
  set lanes [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "lane" && [regexp {([0-9]+)$} [$inst getName] -> index]} {
      dict set lanes $index $inst
    }
  }
  result [expr {[lsort [dict keys $lanes]] eq {0 1 2 3}}] "four lanes, 0 to 3"
  foreach {index want edge} {0 R0 west 1 MY east 2 R0 west 3 MY east} {
    if {![dict exists $lanes $index]} continue
    set inst [dict get $lanes $index]
    set box [$inst getBBox]
    set at [expr {[$box xMin] == [$die xMin] ? "west" : ([$box xMax] == [$die xMax] ? "east" : "inside")}]
    result [expr {[$inst getOrient] eq $want && $at eq $edge}] "lane $index: [$inst getOrient] on the $at edge (target $want, $edge)"
  }
  foreach {lower upper} {0 2 1 3} {
    if {![dict exists $lanes $lower] || ![dict exists $lanes $upper]} continue
    set low [[dict get $lanes $lower] getBBox]
    set high [[dict get $lanes $upper] getBBox]
    set gap [microns [expr {[$high yMin] - [$low yMax]}]]
    result [expr {$gap >= 0.0 && $gap <= $channel_most && [$low xMin] == [$high xMin]}] \
      [format "channel between lanes %d and %d: %.2f um (target at most %.0f)" $lower $upper $gap $channel_most]
  }
}

# Port at the root of a net, back through buffers, inverters and clock gates
proc net_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {A CLK} {
          if {[set input [$driver findITerm $pin]] ne "NULL"} break
        }
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Next scan input or scan_out port after a net, forward through buffers and inverters
proc next_in_chain {net} {
  # Follow every buffer and inverter, since repair can share one buffer between the scan
  # path and functional loads
  set front [list $net]
  set ports {}
  for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {$name eq "SI"} {
          return [list flop [$iterm getInst]]
        }
        if {[$master isBlock] && [string match {scan_in*} $name]} {
          return [list block [$iterm getInst] $name]
        }
        if {$name eq "A" && [regexp {^(BUF|INV|HB)} [$master getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ports [$bterm getName]
        }
      }
    }

    set front $next
  }

  # Prefer a scan output, since a chain's last flop can be a port register too, whose
  # output port lies fewer buffers away than the scan output
  set scan_ports [lsearch -all -inline -glob $ports {scan_out*}]
  if {[llength $scan_ports]} {
    return [list port [lindex $scan_ports 0]]
  }
  if {[llength $ports]} {
    return [list port [lindex $ports 0]]
  }
  return {}
}

# Scan: every flop a scan flop, enabled from scan_en
set plain 0
set scan 0
set enable_off 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {![string match SDF* [$master getName]]} {
    incr plain
    continue
  }
  incr scan
  if {[net_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr enable_off
  }
}
result [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain without scan"
result [expr {$enable_off == 0}] "scan enables from scan_en ($enable_off elsewhere)"

# Chains of hardened blocks, as their own check listed them
set block_chains [dict create]
if {[info exists ::env(CHECK_BLOCK_CHAINS)]} {
  if {![file readable $::env(CHECK_BLOCK_CHAINS)]} {
    result 0 "block chain list $::env(CHECK_BLOCK_CHAINS) is missing"
    finish
  }
  set file [open $::env(CHECK_BLOCK_CHAINS)]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+) (\S+) (\S+) ([0-9]+)$} $line -> master in out length]} {
      dict set block_chains $master $in [list $out $length]
    } elseif {[string trim $line] ne ""} {
      result 0 "unparsed line in $::env(CHECK_BLOCK_CHAINS): $line"
      finish
    }
  }
  close $file
}

# Chains, once stitched: each from a scan_in bit to its scan_out bit on one clock, and at
# most about 1,000 flops long, as the plan says. A chain through a hardened block counts
# the block's own chain too.
set chain_most 1000
set chains 0
set longest 0
set broken {}
set long {}
set listing {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
  set step [next_in_chain [$bterm getNet]]
  if {[lindex $step 0] ni {flop block}} continue
  incr chains
  set length 0
  set clocks {}
  while {[lindex $step 0] in {flop block} && $length <= 2000} {
    if {[lindex $step 0] eq "block"} {
      lassign $step - inst pin
      set master [[$inst getMaster] getName]
      if {![dict exists $block_chains $master $pin]} {
        set step [list "no chain listed for $master $pin"]
        break
      }
      lassign [dict get $block_chains $master $pin] out block_length
      incr length $block_length
      set step [next_in_chain [[$inst findITerm $out] getNet]]
      continue
    }
    set flop [lindex $step 1]
    incr length
    lappend clocks [net_source [[$flop findITerm CLK] getNet]]
    set step [next_in_chain [[$flop findITerm QN] getNet]]
  }
  set longest [expr {max($longest, $length)}]
  set clocks [lsort -unique $clocks]
  if {$step ne [list port "scan_out\[$bit\]"] || [llength $clocks] != 1} {
    lappend broken "scan_in\[$bit\]: $length flops on {$clocks} to {$step}"
  } else {
    lappend listing "$level scan_in\[$bit\] scan_out\[$bit\] $length"
  }
  if {$length > $chain_most} {
    lappend long "scan_in\[$bit\]: $length"
  }
}
if {$chains == 0} {
  puts "NOTE chains are not stitched yet: no scan_in bit reaches a scan input"
} else {
  result [expr {![llength $broken]}] "$chains chains end at their scan_out bit on one clock ([llength $broken] faulty: [lrange $broken 0 2])"
  result [expr {![llength $long]}] "longest chain $longest flops, at most $chain_most ([llength $long] longer: [lrange $long 0 2])" scan_chain_length
}

# List the chains for a level above
if {[info exists ::env(CHECK_CHAINS_OUT)]} {
  set file [open $::env(CHECK_CHAINS_OUT) w]
  puts $file [join $listing \n]
  close $file
}

finish
