# Clock tree completion and repair
source [file join [file dirname [info script]] hold_repair.tcl]
set block [ord::get_db_block]

# Clock port at the root of a net, back through buffers, inverters and clock gates
proc clock_root {net} {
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

# Clock port at the root of a tree net, back through buffers and inverters alone; empty
# behind a clock gate
proc ungated_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set input [[$iterm getInst] findITerm A]
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Register clock pins on the leaf nets of the register tree, by the leaf's clock port
set sinks {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  if {!$leaf} continue
  lassign [$pin getAvgXY] found x y
  lappend sinks [list $net $x $y]
}
set roots {}

# Hang each memory clock pin on the ungated leaf of its own clock with the nearest
# register, through a buffer of its own at the memory, since a memory clock pin loads a
# leaf as much as its registers do
set hung {}
foreach entry $::detached_clock_pins {
  lassign $entry iterm name
  set root [clock_root [$block findNet $name]]
  if {$root eq ""} {
    set root $name
  }
  lassign [$iterm getAvgXY] found px py
  set best "NULL"
  set nearest 0
  foreach sink $sinks {
    lassign $sink net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best ne "NULL" && $distance >= $nearest} continue
    if {![dict exists $roots $net]} {
      dict set roots $net [ungated_root $net]
    }
    if {[dict get $roots $net] ne $root} continue
    set best $net
    set nearest $distance
  }
  if {$best eq "NULL"} {
    error "no leaf of the $root tree for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  # Take the level above a buffered leaf, so the memory's own buffer stands in for a
  # leaf buffer and the memory is clocked with its registers
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal] && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set above [[[$driver getInst] findITerm A] getNet]
      if {$above ne "NULL"} {
        set best $above
      }
    }
  }
  $iterm connect $best
  dict lappend hung [$iterm getInst] $iterm
  puts [format "%s/%s on %s, %.1f um from the nearest register of a leaf below" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {double($nearest) / [$block getDbUnitsPerMicron]}]]
}
dict for {inst pins} $hung {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  set names [lmap pin $pins {string cat [$inst getName] / [[$pin getMTerm] getName]}]
  insert_buffer -buffer_cell $::env(CTS_MEMORY_BUFFER) -load_pins [get_pins $names] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_memory -net_name clknet_memory
}

# Delay the hardened blocks' clock pins
# The tree balances every register to a block's clock pin plus the insertion delay of
# the block's view, which is that of its latest register, late-derated. The registers at
# the block's pins are among its earliest, so they were clocked up to 56 ps ahead of the
# spine's registers that they talk to. A buffer in front of each block's clock pin moves
# the block later by about that difference.
set stages 0
if {[info exists ::env(CTS_BLOCK_CLOCK_STAGES)]} {
  set stages $::env(CTS_BLOCK_CLOCK_STAGES)
}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {$stages == 0} break
  if {[[$inst getMaster] getName] ni $::env(CTS_BLOCK_MASTERS)} continue
  set pin_name $::env(CTS_BLOCK_CLOCK_PIN)
  lassign [[$inst findITerm $pin_name] getAvgXY] found x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $::env(CTS_BLOCK_CLOCK_BUFFER) -load_pins [get_pins [$inst getName]/$pin_name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_block_delay -net_name clknet_block_delay
  }
  puts "[$inst getName]/$pin_name: $stages delay buffers"
}

# Time ports against the built tree
# Port budgets count from the registers' mean clock arrival, which only the built tree
# gives, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Free the scan enable, so that shift paths get hold repair too
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

# Repair setup on the tree
# Hold waits for global routes, whose wires the tree's estimates missed by enough to pad
# about 2,000 ends of the engine's scan chains that met hold once routed (run E22).
estimate_parasitics -placement
repair_timing_helper -setup {*}$::env(SETUP_REPAIR_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and what is left
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
