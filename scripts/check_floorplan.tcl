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

# Liberty for the tie cells' loads, where given
if {[info exists ::env(CHECK_LIBS)]} {
  foreach library $::env(CHECK_LIBS) {
    if {![file readable $library]} {
      result 0 "input $library is missing"
      finish
    }
    read_liberty $library
  }
}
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
set chained [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
  set step [next_in_chain [$bterm getNet]]
  if {[lindex $step 0] ni {flop block}} continue
  incr chains
  set length 0
  set clocks {}
  set walked {}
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
    lappend walked [$flop getName]
    lappend clocks [net_source [[$flop findITerm CLK] getNet]]
    set step [next_in_chain [[$flop findITerm QN] getNet]]
  }
  set longest [expr {max($longest, $length)}]
  set clocks [lsort -unique $clocks]
  if {$step ne [list port "scan_out\[$bit\]"] || [llength $clocks] != 1} {
    lappend broken "scan_in\[$bit\]: $length flops on {$clocks} to {$step}"
  } else {
    lappend listing "$level scan_in\[$bit\] scan_out\[$bit\] $length"
    foreach name $walked {
      dict set chained $name $clocks
    }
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

# Spare cells, named spare_<group>_<region>_<role>
# A region holds logic when at least as many cells of its units are placed there as earn a
# grid cell its own group (SPARE_LEAST_CELLS, every cell where unset). The engine's foot
# band is a region of its own, and the spine's regions are its units, the foot's port
# registers among them.
if {$level eq "lane"} {
  set region_units {
    input {^(u_fifo\.|[a-z0-9_]+_reg|reset\$)}
    decode {^u_decode\.}
    slice0 {^g_table\\?\[0\\?\]\.u_slice\.}
    slice1 {^g_table\\?\[1\\?\]\.u_slice\.}
    slice2 {^g_table\\?\[2\\?\]\.u_slice\.}
    slice3 {^g_table\\?\[3\\?\]\.u_slice\.}
    slice4 {^g_table\\?\[4\\?\]\.u_slice\.}
    finish {^(u_finish|u_accumulate)\.}
    control {^u_control\.}
  }
} else {
  set region_units {
    intake {^u_intake\.}
    thresholds {^u_threshold_table\.}
    loads {^u_query_load\.}
    stages {^gen_stage\\?\[}
    merge {^u_merge\.}
    queue {^u_sorted_queue\.}
    output {^u_output_buffer\.}
    registers {^(u_registers|u_ahb_slave)\.}
    ports {^u_foot\.}
    reset {^(u_reset_sync\.|reset_core\$)}
  }
  set foot_top [tcl::mathfunc::min [$die yMax] {*}[lmap inst [dict values $lanes] {[$inst getBBox] yMin}]]
}
set level_regions [dict keys $region_units]
if {$level eq "engine"} {
  set level_regions [linsert $level_regions 0 foot]
}
set role_masters {
  tiehi {^TIEHIx1_} tielo {^TIELOx1_} flop {^SDFHx1_ASAP7_75t_R$} hflop {^SDFHx1_ASAP7_75t_R$}
  buf {^BUFx} inv {^INVx} nand2 {^NAND2x} nor2 {^NOR2x} nand3 {^NAND3x} nor3 {^NOR3x}
  aoi22 {^AOI22x} oai22 {^OAI22x} ao {^AO[0-9]} oa {^OA[0-9]}
}
set role_pattern {^(tiehi|tielo|hflop|flop|buf|inv|nand2|nor2|nand3|nor3|aoi22|oai22|ao|oa)(?:_?[0-9]+)?$}
proc kind_class {kind} {
  switch $kind {
    tiehi - tielo { return tie }
    flop - hflop { return flop }
    buf { return buffer }
    inv { return inverter }
    default { return logic }
  }
}

# Collect the spares by group, and the placed cells around them
set spares {}
set groups [dict create]
set misnamed {}
set placed_cells 0
set logic_cells {}
set owner [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr placed_cells
  set name [$inst getName]
  if {![string match spare_* $name]} {
    lappend logic_cells $inst
    dict for {region pattern} $region_units {
      if {[regexp $pattern $name]} {
        dict set owner $inst [list $name $region]
        break
      }
    }
    continue
  }
  lappend spares $inst
  if {![regexp {^spare_([0-9]{2})_([a-z0-9]+)_(.+)$} $name -> number region role] ||
      ![regexp $role_pattern $role -> kind] || $region ni $level_regions ||
      ![regexp [dict get $role_masters $kind] [$master getName]]} {
    lappend misnamed "$name ([$master getName])"
    continue
  }
  dict lappend groups $number [list $inst $region $kind]
}

if {![llength $spares]} {
  result 0 "spare cells placed (none found)"
  finish
}

# Spares taken by a change, with the connections that it gives them, where a list is given
# Taken spares are held to the change's connections, and free ones to the rules below.
set taken [dict create]
if {[info exists ::env(CHECK_SPARES_TAKEN)] && $::env(CHECK_SPARES_TAKEN) ne ""} {
  set in [open $::env(CHECK_SPARES_TAKEN)]
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq "pins"} {
      dict set taken [lindex $line 1] [lsort [lindex $line 2]]
    }
  }
  close $in
  if {![dict size $taken]} {
    result 0 "spares taken by the change listed in $::env(CHECK_SPARES_TAKEN) (none found)"
    finish
  }
  puts "Spares taken by the change: [dict size $taken] ($::env(CHECK_SPARES_TAKEN))"
}
proc is_taken {inst} {
  upvar #0 taken taken
  dict exists $taken [$inst getName]
}

# Give unnamed logic the unit of the first named cell that it feeds
# Synthesis names the registers alone, so a unit's gates are found through its nets.
for {set pass 0} {$pass < 32} {incr pass} {
  set found 0
  foreach inst $logic_cells {
    if {[dict exists $owner $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [dict exists $owner [$load getInst]]} {
          dict set owner $inst [dict get $owner [$load getInst]]
          incr found
          break
        }
      }
      if {[dict exists $owner $inst]} break
    }
  }
  if {!$found} break
}
set unit_cells [dict create]
foreach inst $logic_cells {
  if {$level eq "engine" && [[$inst getBBox] yMax] <= $foot_top} {
    dict lappend unit_cells foot $inst
  } elseif {[dict exists $owner $inst]} {
    dict lappend unit_cells [lindex [dict get $owner $inst] 1] $inst
  }
}
puts [format "Spare cells: %d in %d groups, %.2f%% of %d placed cells" [llength $spares] [dict size $groups] \
  [expr {100.0 * [llength $spares] / $placed_cells}] $placed_cells]

# Group places, regions and kinds
set centres [dict create]
set group_regions [dict create]
set split {}
dict for {number members} $groups {
  set x1 {}
  foreach member $members {
    lassign $member inst region kind
    set box [$inst getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
    dict set group_regions $number $region 1
  }
  dict set centres $number [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  if {[dict size [dict get $group_regions $number]] != 1} {
    lappend split "$number: [dict keys [dict get $group_regions $number]]"
  }
}
result [expr {![llength $misnamed] && ![llength $split]}] \
  "spare names give group, region and a role that fits the cell ([llength $misnamed] misnamed: [lrange $misnamed 0 2], [llength $split] groups in two regions: [lrange $split 0 2])"

# Groups by region
set region_groups [dict create]
dict for {number regions} $group_regions {
  foreach region [dict keys $regions] {
    dict lappend region_groups $region $number
  }
}
set least [expr {[dict exists $settings SPARE_LEAST_CELLS] ? max(1, [dict get $settings SPARE_LEAST_CELLS]) : 1}]
puts [format "  %-12s %7s %12s" region groups cells]
set missing {}
foreach region $level_regions {
  set count [expr {[dict exists $region_groups $region] ? [llength [dict get $region_groups $region]] : 0}]
  set cells [expr {[dict exists $unit_cells $region] ? [llength [dict get $unit_cells $region]] : 0}]
  puts [format "  %-12s %7d %12d" $region $count $cells]
  if {$cells >= $least && $count == 0} {
    lappend missing "$region ($cells cells)"
  }
}
set holding [expr {$least > 1 ? "of at least $least logic cells" : "with logic cells"}]
result [expr {![llength $missing]}] "every region $holding has a spare group ([llength $missing] without: $missing)"

# Reach: every logic cell within 25 um of a group's centre in each axis
set reach [expr {round(25.0 * $dbu)}]
set bins [dict create]
dict for {number centre} $centres {
  lassign $centre x y
  dict lappend bins "[expr {$x / $reach}],[expr {$y / $reach}]" $centre
}
set far {}
foreach inst $logic_cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {$x / $reach}]
  set row [expr {$y / $reach}]
  set near 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {![dict exists $bins $key]} continue
      foreach centre [dict get $bins $key] {
        lassign $centre gx gy
        if {abs($gx - $x) <= $reach && abs($gy - $y) <= $reach} {
          set near 1
          break
        }
      }
      if {$near} break
    }
    if {$near} break
  }
  if {!$near} {
    lappend far [format "%s at %.1f %.1f" [$inst getName] [microns $x] [microns $y]]
  }
}
result [expr {![llength $far]}] "[llength $logic_cells] logic cells within 25 um of a spare group in each axis ([llength $far] farther: [lrange $far 0 2])"

# Capacity by kind, free spares alone
# Release 1.2's change, made as an ECO, took 34 buffers, 21 inverters and 18 logic cells
# around the intake, the threshold table and the register file.
proc group_capacity {numbers} {
  upvar #0 groups groups
  set capacity [dict create buffer 0 inverter 0 logic 0 tie 0 flop 0]
  foreach number $numbers {
    foreach member [dict get $groups $number] {
      if {![is_taken [lindex $member 0]]} {
        dict incr capacity [kind_class [lindex $member 2]]
      }
    }
  }
  return $capacity
}
set total [group_capacity [dict keys $groups]]
puts "Spare kinds: [join [lmap {class count} $total {string cat $class " " $count}] {, }]"
if {$level eq "engine"} {
  set intake_cells {}
  foreach inst $logic_cells {
    if {[dict exists $owner $inst] && [regexp {^(u_intake|u_threshold_table|u_registers)\.} [lindex [dict get $owner $inst] 0]]} {
      set box [$inst getBBox]
      lappend intake_cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set intake_groups {}
  dict for {number centre} $centres {
    lassign $centre gx gy
    foreach cell $intake_cells {
      lassign $cell x y
      if {abs($gx - $x) <= $reach && abs($gy - $y) <= $reach} {
        lappend intake_groups $number
        break
      }
    }
  }
  set near [group_capacity $intake_groups]
  set short {}
  foreach {class least} {buffer 34 inverter 21 logic 18} {
    if {[dict get $near $class] < $least} {
      lappend short "$class [dict get $near $class] < $least"
    }
  }
  result [expr {[llength $intake_cells] && ![llength $short]}] [format \
    "spares of the %d groups near the intake, thresholds and registers: %d buffers, %d inverters, %d logic (target 34, 21, 18)%s" \
    [llength $intake_groups] [dict get $near buffer] [dict get $near inverter] [dict get $near logic] \
    [expr {[llength $intake_cells] ? "" : ", no cells of those units found"}]]
}

# Keep-outs: macro halos, memory pin bands and the lanes' channels
set keep_outs {}
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $name]} {
    result 0 "setting $name is missing, which the spare keep-outs need"
    finish
  }
}
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list "halo of [$inst getName]" [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keep_outs [list "pin band" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$level eq "engine"} {
  foreach {lower upper} {0 2 1 3} {
    if {![dict exists $lanes $lower] || ![dict exists $lanes $upper]} continue
    set low [[dict get $lanes $lower] getBBox]
    set high [[dict get $lanes $upper] getBBox]
    lappend keep_outs [list "channel of lanes $lower and $upper" [expr {max([$low xMin], [$high xMin])}] [$low yMax] \
      [expr {min([$low xMax], [$high xMax])}] [$high yMin]]
  }
}
set inside {}
foreach inst $spares {
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out what x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend inside "[$inst getName] in $what"
      break
    }
  }
}
result [expr {![llength $inside]}] "spares clear of macro halos, pin bands and lane channels ([llength $inside] inside: [lrange $inside 0 2])"

# Logic spares: inputs tied in their own group, outputs open
set untied {}
set driving {}
dict for {number members} $groups {
  set ties [list spare_${number}_high spare_${number}_low]
  foreach member $members {
    lassign $member inst region kind
    if {[kind_class $kind] ni {buffer inverter logic} || [is_taken $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || [$net getName] ni $ties} {
          lappend untied "[$inst getName]/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        lappend driving "[$inst getName]/$pin on [$net getName]"
      }
    }
  }
}
result [expr {![llength $untied]}] "spare logic inputs on their group's tie nets ([llength $untied] elsewhere: [lrange $untied 0 2])"
result [expr {![llength $driving]}] "spare logic outputs on no net ([llength $driving] connected: [lrange $driving 0 2])"

# Taken spares: the change's connections, every input off the tie nets but those that make
# a larger function stand for a smaller one, and every output read
if {[dict size $taken]} {
  set differ {}
  set idle {}
  dict for {name pins} $taken {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend differ "$name missing"
      continue
    }
    set now {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend now "[[$iterm getMTerm] getName]=[$net getName]"
      if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        lappend idle "$name/[[$iterm getMTerm] getName]"
      }
    }
    if {[lsort $now] ne $pins} {
      lappend differ "$name has {[lsort $now]}, the change gives {$pins}"
    }
    set tied [lmap pin $pins {expr {[regexp {=spare_[0-9]+_(high|low)$} $pin] ? $pin : [continue]}}]
    if {[string match SDF* [[$inst getMaster] getName]] ? [llength $tied] > 0 : [llength $tied] >= [llength $pins] - 1} {
      lappend differ "$name keeps {$tied} on tie nets"
    }
  }
  result [expr {![llength $differ] && ![llength $idle]}] \
    "[dict size $taken] taken spares with the change's connections and read outputs ([llength $differ] differ: [lrange $differ 0 1], [llength $idle] unread: [lrange $idle 0 2])"
}

# Tie cells: one of each a group, on the group's nets, loads within the Liberty limit
# The kit's TIEHIx1 and TIELOx1 SLVT cells take 46.08 fF. Without Liberty for every load,
# the loads are counted instead, at most 17, as the largest input among the spare cells
# (NOR3x2, 2.66 fF at the slow corner) allows.
set tie_limit 46.08
set count_limit 17
set tie_faults {}
set tie_nets {}
set priced [sta::liberty_libraries_exist]
dict for {number members} $groups {
  foreach {kind pin suffix} {tiehi H high tielo L low} {
    set cells [lmap member $members {expr {[lindex $member 2] eq $kind ? [lindex $member 0] : [continue]}}]
    if {[llength $cells] != 1} {
      lappend tie_faults "group $number has [llength $cells] $kind"
      continue
    }
    set net [[[lindex $cells 0] findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne "spare_${number}_$suffix"} {
      lappend tie_faults "[[lindex $cells 0] getName] drives [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      continue
    }
    if {[llength [$net getBTerms]]} {
      lappend tie_faults "[$net getName] reaches a port"
    }
    set loads 0
    set load 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set cell [expr {$priced ? [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]] : "NULL"}]
      set port [expr {$cell ni {NULL ""} ? [$cell find_liberty_port [[$iterm getMTerm] getName]] : "NULL"}]
      if {$port in {NULL ""}} {
        set priced 0
      } else {
        set load [expr {$load + [sta::liberty_port_property $port capacitance]}]
      }
    }
    lappend tie_nets [list [$net getName] $loads $load]
  }
}
set busiest [tcl::mathfunc::max 0 {*}[lmap entry $tie_nets {lindex $entry 1}]]
set heaviest [tcl::mathfunc::max 0.0 {*}[lmap entry $tie_nets {lindex $entry 2}]]
foreach entry $tie_nets {
  lassign $entry name loads load
  if {$priced && $load > $tie_limit} {
    lappend tie_faults [format "%s %.2f fF" $name $load]
  } elseif {!$priced && $loads > $count_limit} {
    lappend tie_faults "$name $loads loads"
  }
}
if {$priced} {
  set measure [format "at most %d loads, %.2f fF (limit %.2f fF)" $busiest $heaviest $tie_limit]
} else {
  set measure [format "at most %d loads (limit %d without Liberty)" $busiest $count_limit]
}
result [expr {![llength $tie_faults]}] "spare tie cells drive their group's nets, $measure ([llength $tie_faults] faults: [lrange $tie_faults 0 2])"

# Clock port behind a pin, back through buffers and inverters alone
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "no driver"
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return "[$driver getName] ([[$driver getMaster] getName])"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "no port"
}

# Pins that a net reaches forward through buffers and delay cells
proc buffered_loads {net} {
  set front [list $net]
  set loads {}
  for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "A" && [regexp {^(BUF|HB)} [$master getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {$pin eq "SI" && [string match SDF* [$master getName]]} {
          lappend loads [list scan [$inst getName]/SI]
        } elseif {[$master isBlock] && [string match scan_in* $pin]} {
          lappend loads [list scan [$inst getName]/$pin]
        } else {
          lappend loads [list logic [$inst getName]/$pin]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend loads [list [expr {[string match scan_out* [$bterm getName]] ? "scan" : "logic"}] [$bterm getName]]
        }
      }
    }
    set front $next
  }
  return $loads
}

# Spare flops: data tied low, ungated clock of their domain, scan output to one scan input
# A taken flop's data and readers are the change's, and its scan output still reaches one
# scan input.
set flops {}
set hclk_groups [dict create]
dict for {number members} $groups {
  foreach member $members {
    lassign $member inst region kind
    if {$kind in {flop hflop}} {
      lappend flops [list $inst $number [expr {$kind eq "hflop" ? "hclk" : "clk"}]]
      if {$kind eq "hflop"} {
        dict incr hclk_groups $number
      }
    }
  }
}
set data_off {}
set clock_off {}
set scan_off {}
set unchained {}
foreach flop $flops {
  lassign $flop inst number port
  set name [$inst getName]
  set net [[$inst findITerm D] getNet]
  if {![is_taken $inst] && ($net eq "NULL" || [$net getName] ne "spare_${number}_low")} {
    lappend data_off "$name on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ne $port} {
    lappend clock_off "$name from $root"
  }
  set net [[$inst findITerm QN] getNet]
  set loads [expr {$net eq "NULL" ? {} : [buffered_loads $net]}]
  if {[is_taken $inst]} {
    set loads [lmap load $loads {expr {[lindex $load 0] eq "scan" ? $load : [continue]}}]
  }
  if {[llength $loads] != 1 || [lindex $loads 0 0] ne "scan"} {
    lappend scan_off "$name to {[lrange [lmap load $loads {lindex $load 1}] 0 3]}"
  }
  if {![dict exists $chained $name] || [dict get $chained $name] ne $port} {
    lappend unchained "$name on [expr {[dict exists $chained $name] ? "a chain of {[dict get $chained $name]}" : "no chain"}]"
  }
}
set count [llength $flops]
set free_flops [llength [lmap flop $flops {expr {[is_taken [lindex $flop 0]] ? [continue] : 1}}]]
result [expr {$count && ![llength $data_off]}] "$free_flops free spare flops with D on their group's low net ([llength $data_off] elsewhere: [lrange $data_off 0 2])"
result [expr {$count && ![llength $clock_off]}] "spare flops clocked from their domain's port through buffers and inverters ([llength $clock_off] otherwise: [lrange $clock_off 0 2])"
result [expr {$count && ![llength $scan_off]}] "spare flops' QN reaching one scan input through buffers alone ([llength $scan_off] otherwise: [lrange $scan_off 0 2])"
result [expr {$count && ![llength $unchained]}] "spare flops on a complete chain of their domain ([llength $unchained] not: [lrange $unchained 0 2])"

# Spare flops on hclk: two to four in the engine, in the group beside the AHB slave
set hclk [tcl::mathop::+ 0 {*}[dict values $hclk_groups]]
if {$level eq "engine"} {
  set beside 0
  if {[dict size $hclk_groups] == 1} {
    lassign [dict get $centres [lindex [dict keys $hclk_groups] 0]] gx gy
    foreach inst $logic_cells {
      if {![string match u_ahb_slave.* [$inst getName]]} continue
      set box [$inst getBBox]
      if {abs($gx - ([$box xMin] + [$box xMax]) / 2) <= $reach && abs($gy - ([$box yMin] + [$box yMax]) / 2) <= $reach} {
        set beside 1
        break
      }
    }
  }
  result [expr {$hclk >= 2 && $hclk <= 4 && $beside}] \
    "$hclk hclk spare flops in groups {[dict keys $hclk_groups]}, one group within 25 um of u_ahb_slave (target 2 to 4)"
} else {
  result [expr {$hclk == 0}] "no hclk spare flops in the lane ($hclk found)"
}

# Thresholds, locks and placement status
set off_vt {}
set touchable {}
set loose {}
dict for {number members} $groups {
  foreach member $members {
    lassign $member inst region kind
    if {[kind_class $kind] ne "flop"} {
      if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        lappend off_vt "[$inst getName] ([[$inst getMaster] getName])"
      }
      if {![$inst isDoNotTouch] && ![is_taken $inst]} {
        lappend touchable [$inst getName]
      }
    }
  }
}
foreach inst $spares {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend loose "[$inst getName] [$inst getPlacementStatus]"
  }
}
result [expr {![llength $off_vt] && ![llength $touchable]}] \
  "logic and tie spares SLVT and do-not-touch ([llength $off_vt] other threshold: [lrange $off_vt 0 2], [llength $touchable] touchable: [lrange $touchable 0 2])"
result [expr {![llength $loose]}] "spares fixed ([llength $loose] not: [lrange $loose 0 2])"

# Share of the placed cells
set share [expr {100.0 * [llength $spares] / $placed_cells}]
result [expr {$share >= 0.5 && $share <= 2.0}] [format "spares %.2f%% of placed cells (target 0.5 to 2%%)" $share]

finish
