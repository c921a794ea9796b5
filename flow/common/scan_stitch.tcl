# Scan chain stitching by location
global block band
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(SCAN_BAND) * $dbu)}]

# Clock port behind a clock pin, back through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {A CLK} {
          if {[set input [[$iterm getInst] findITerm $pin]] ne "NULL"} break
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

# Net behind the port's own buffers, and the buffer farthest from the port
proc behind_buffers {net direction} {
  set first "NULL"
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    if {$direction eq "in"} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set next [[[lindex $loads 0] getInst] findITerm Y]
      }
    } else {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set next [[$iterm getInst] findITerm A]
        }
      }
    }
    if {$next eq "NULL"} break
    set first [$next getInst]
    set net [$next getNet]
  }
  list $net $first
}

# Net on a pin, made if the pin has none
proc pin_net {iterm name} {
  upvar #0 block block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Gather the scan flops by clock port
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] $inst
}
set chain_ports [lmap {port first last} $::env(SCAN_CHAINS) {set port}]
dict for {port members} $flops {
  puts "Scan flops on $port: [llength $members]"
  if {$port ni $chain_ports} {
    error "[llength $members] scan flops are clocked from '$port', which has no chain"
  }
}

# Keep each synchronizer's second stage right behind its first, so no chain ends on
# the first stage and its output reaches only the second stage
proc units_of {members} {
  upvar #0 block block
  set second [dict create]
  foreach inst $members {
    if {[regexp {^(.*)first_stage(.*)$} [$inst getName] -> head tail]} {
      set partner [$block findInst "${head}q${tail}"]
      if {$partner eq "NULL"} {
        error "synchronizer stage [$inst getName] has no second stage"
      }
      dict set second $partner $inst
    }
  }
  set units {}
  foreach inst $members {
    if {[dict exists $second $inst]} continue
    set unit [list $inst]
    if {[regexp {^(.*)first_stage(.*)$} [$inst getName] -> head tail]} {
      lappend unit [$block findInst "${head}q${tail}"]
    }
    lappend units $unit
  }
  return $units
}

# Order units in a serpentine over horizontal bands
proc serpentine {units} {
  upvar #0 band band
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc distance {inst bterm} {
  lassign [$inst getLocation] x y
  set box [$bterm getBBox]
  expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}
}

# Stitch units in order from a net to a scan input pin, and return the last QN's net
proc stitch {net units name} {
  set index 0
  foreach unit $units {
    foreach inst $unit {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [pin_net [$inst findITerm QN] "${name}_$index"]
      incr index
    }
  }
  return $net
}

# Group each clock's flops into units
set units [dict create]
dict for {port members} $flops {
  dict set units $port [units_of $members]
}

# Feed segments ahead of hardened blocks' chains
# A scan input that reaches a block's scan input gets a segment of flops of its clock,
# taken nearest that block's pins, so the block's chains share the top level's flops.
set feeds {}
if {[info exists ::env(SCAN_FEEDS)]} {
  set feeds $::env(SCAN_FEEDS)
}
foreach {port first last size} $feeds {
  # Find each feed's block pin, grouped by block
  set targets [dict create]
  for {set bit $first} {$bit <= $last} {incr bit} {
    set in_port [$block findBTerm "scan_in\[$bit\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      error "scan input $bit is missing or unconnected"
    }
    set net [lindex [behind_buffers [$in_port getNet] in] 0]
    set pins [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
    if {[llength $pins] != 1} {
      error "scan input $bit reaches [llength $pins] block pins, not one"
    }
    dict lappend targets [[lindex $pins 0] getInst] [list $bit $net [lindex $pins 0]]
  }

  # Sort the clock's units by distance to each block's pins
  set order [dict create]
  dict for {inst pins} $targets {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[lindex $pin 2] getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set keyed [lmap unit [dict get $units $port] {
      lassign [[lindex $unit 0] getLocation] unit_x unit_y
      list [expr {abs($unit_x - $x) + abs($unit_y - $y)}] $unit
    }]
    dict set order $inst [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  }

  # Take the nearest free units, one block at a time in turn
  set taken [dict create]
  set picked [dict create]
  set cursor [dict create]
  dict for {inst pins} $targets {
    dict set picked $inst {}
    dict set cursor $inst 0
  }
  set busy 1
  while {$busy} {
    set busy 0
    dict for {inst pins} $targets {
      set want [expr {$size * [llength $pins]}]
      set have [llength [concat {*}[dict get $picked $inst]]]
      if {$have >= $want} continue
      set list [dict get $order $inst]
      set at [dict get $cursor $inst]
      while {$at < [llength $list] && [dict exists $taken [lindex $list $at]]} {
        incr at
      }
      if {$at >= [llength $list]} {
        error "too few flops on $port to feed [$inst getName]"
      }
      set unit [lindex $list $at]
      dict set taken $unit 1
      dict lappend picked $inst $unit
      dict set cursor $inst [expr {$at + 1}]
      set busy 1
    }
  }
  dict set units $port [lmap unit [dict get $units $port] {expr {[dict exists $taken $unit] ? [continue] : $unit}}]

  # Cut each block's units into one segment a pin, in the pins' order along the edge
  dict for {inst pins} $targets {
    set keyed [lmap unit [dict get $picked $inst] {
      lassign [[lindex $unit 0] getLocation] unit_x unit_y
      list $unit_y $unit_x $unit
    }]
    set sorted [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    set pin_keyed [lmap pin $pins {
      lassign [[lindex $pin 2] getAvgXY] found pin_x pin_y
      list $pin_y $pin
    }]
    set pins [lmap entry [lsort -integer -index 0 $pin_keyed] {lindex $entry 1}]
    set count [llength $sorted]
    set start 0
    set index 0
    foreach pin $pins {
      lassign $pin bit net iterm
      incr index
      set end [expr {round(double($count) * $index / [llength $pins])}]
      set segment [serpentine [lrange $sorted $start [expr {$end - 1}]]]
      set start $end

      # End the segment at the flop nearer the block's pin
      lassign [$iterm getAvgXY] found pin_x pin_y
      lassign [[lindex $segment 0 0] getLocation] first_x first_y
      lassign [[lindex $segment end 0] getLocation] last_x last_y
      if {abs($first_x - $pin_x) + abs($first_y - $pin_y) < abs($last_x - $pin_x) + abs($last_y - $pin_y)} {
        set segment [lreverse $segment]
      }

      # Scan input, the segment, then the block's scan input
      $iterm disconnect
      set last_net [stitch $net $segment "scan_feed_$bit"]
      $iterm connect $last_net
      puts [format "Scan chain %d on %s: %d flops ahead of %s/%s" $bit $port \
        [llength [concat {*}$segment]] [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
}

# Stitch each clock's chains
foreach {port first last} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $port]} {
    error "no scan flop is clocked from $port"
  }

  # Cut the serpentine into chains of even length, keeping units whole
  set count [llength [concat {*}[dict get $units $port]]]
  set chains [expr {$last - $first + 1}]
  set segments {}
  set chain {}
  set done 0
  foreach unit [serpentine [dict get $units $port]] {
    lappend chain {*}$unit
    incr done [llength $unit]
    if {[llength $segments] < $chains - 1 && $done >= round(double($count) * ([llength $segments] + 1) / $chains)} {
      lappend segments $chain
      set chain {}
    }
  }
  lappend segments $chain

  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits $bit
  }
  foreach chain $segments bit $bits {
    # Begin the chain at the end nearer its scan input
    set in_port [$block findBTerm "scan_in\[$bit\]"]
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "scan port $bit is missing"
    }
    if {[distance [lindex $chain end] $in_port] < [distance [lindex $chain 0] $in_port]} {
      set chain [lreverse $chain]
    }

    # Scan input to the first flop
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $in_port connect $net
    }
    lassign [behind_buffers $net in] net in_buffer

    # Give the port a buffer of its own where it has none
    if {$in_buffer eq "NULL"} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] "scan_in_buffer_$bit"]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_in_buffered_$bit"]
      [$buffer findITerm Y] connect $net
      set box [$in_port getBBox]
      $buffer setLocation [expr {max([$box xMin] - 2 * $band / 10, 0)}] [$box yMin]
      $buffer setPlacementStatus PLACED
    }

    # Each flop's QN to the next flop's SI
    set index 0
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [pin_net [$inst findITerm QN] "scan_chain_${bit}_$index"]
      incr index
    }

    # Last flop to the scan output, through the port's own buffer or a new one
    lassign [behind_buffers [$out_port getNet] out] old buffer
    if {$buffer ne "NULL"} {
      set pin [$buffer findITerm A]
      $pin disconnect
      $pin connect $net
    } else {
      # Rename a tie net that kept the port's name, or a netlist joins it to the port again
      $out_port disconnect
      if {$old ne "NULL" && [$old getName] eq [$out_port getName]} {
        $old rename "scan_tie_$bit"
      }
      set port_net [odb::dbNet_create $block [$out_port getName]]
      $out_port connect $port_net
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] "scan_out_buffer_$bit"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
      set box [$out_port getBBox]
      $buffer setLocation [expr {max([$box xMin] - 2 * $band / 10, 0)}] [$box yMin]
      $buffer setPlacementStatus PLACED
    }

    # Remove the tie cell that held the output low
    if {$old ne "NULL" && $old ne $net} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads == 0 && ![llength [$old getBTerms]]} {
        foreach iterm [$old getITerms] {
          if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        odb::dbNet_destroy $old
      }
    }
    puts [format "Scan chain %d on %s: %d flops" $bit $port [llength $chain]]
  }
}
