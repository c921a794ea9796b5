# Clock tree preparation

# Estimate clock wires on M5
# The platform rates clock wires at 51 ohm/um, while the tree runs on M5 at 19, which
# made trees deeper and later than they route.
set_wire_rc -clock -layer M5

# Detach the memories' clock pins
# The tree builder would give the memories a tree of their own, clocked far ahead of
# the registers. Their pins join the register tree once it is built.
set ::detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CTS_DETACHED_MASTERS)} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni $::env(CTS_DETACHED_PINS) || $net eq "NULL"} continue
    lappend ::detached_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Memory clock pins detached: [llength $::detached_clock_pins]"
