# Scan connections and spare cells of the start layout
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# Source of a net, back through buffers, delay cells and inverters
# A source is a register's or block's output pin, or a port, and the count of inverters on
# the way tells its polarity (repair leaves inverter pairs on some chain paths).
proc net_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $inverted port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list $inverted pin [$inst getName] [[$driver getMTerm] getName]]
    }
    if {[string match INV* $master]} {
      set inverted [expr {1 - $inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no source within 32 buffers of [$net getName]"
}

# Write each scan flop's kind and chain input, each block scan input and each scan output
set out [open $::env(ECO_SCAN_MAP) w]
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match scan_in* $pin] && [$iterm getNet] ne "NULL"} {
        puts $out [list block [$inst getName] $pin {*}[net_source [$iterm getNet]]]
      }
    }
    continue
  }
  if {![string match SDF* [$master getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  puts $out [list flop [$inst getName] [$master getName] {*}[net_source [$si getNet]]]
  incr flops
}

# Write each spare cell with its pins on the group's tie nets, and each spare flop's clock
set spares 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set ties {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]]} {
      lappend ties [[$iterm getMTerm] getName] [$net getName]
    }
  }
  puts $out [list spare [$inst getName] [[$inst getMaster] getName] $ties]
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    puts $out [list clock [$inst getName] {*}[net_source [$clock getNet]]]
  }
  incr spares
}

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
    puts $out [list output [$bterm getName] {*}[net_source [$bterm getNet]]]
  }
}
close $out
puts "Scan map: $flops flops and $spares spare cells written to $::env(ECO_SCAN_MAP)"
