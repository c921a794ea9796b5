# Metal-only change on the routed engine
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Connections of an instance, a pin and net a word
proc connections {inst} {
  set words {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend words "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  return $words
}

# Pins of a net, a word each
proc net_pins {net} {
  set words {}
  foreach iterm [$net getITerms] {
    lappend words "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend words [$bterm getName]
  }
  lsort $words
}

# Note every start cell with its kind, connections and place, and every net's pins
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [connections $inst] [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}
puts "Start: [dict size $start] cells, [dict size $start_nets] nets"

# Spares that an earlier change took, if a list is given
set taken_before [dict create]
if {[info exists ::env(ECO_SPARES_TAKEN)] && $::env(ECO_SPARES_TAKEN) ne ""} {
  set in [open $::env(ECO_SPARES_TAKEN)]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    dict set taken_before [lindex $line 0] 1
  }
  close $in
  puts "Spares taken before: [dict size $taken_before] ($::env(ECO_SPARES_TAKEN))"
}
set spare_reach [expr {round($::env(ECO_SPARE_REACH) * $dbu)}]

# Take in the patched netlist, the update's own gates held to the spare kinds
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set_dont_use [get_lib_cells *]
unset_dont_use [get_lib_cells $::env(ECO_SPARE_KINDS)]
source $::env(ECO_NETLIST_TCL)

# Hand each new cell's connections to a spare
source $::env(ECO_MAP_TCL)

# Hold the layout to the start: no cell added, removed, resized or moved
set faults {}
set now [dict create]
set rewired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $start $name]} {
    lappend faults "added $name"
    continue
  }
  lassign [dict get $start $name] master connections location orient
  if {[[$inst getMaster] getName] ne $master} {
    lappend faults "resized $name"
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend faults "moved $name"
  }
  if {[connections $inst] ne $connections} {
    lappend rewired $inst
  }
}
foreach name [dict keys $start] {
  if {![dict exists $now $name]} {
    lappend faults "removed $name"
  }
}
if {[llength $faults]} {
  error "ECO FAIL: the change is not metal-only: [lrange $faults 0 19]"
}
puts "Cells added, removed, resized and moved: 0; cells with other connections: [llength $rewired]"

# Nets whose pins changed lose their wires and are routed again
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    lappend changed $net
  }
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Nets with other pins: [llength $changed]"
global_route -end_incremental

# Write the record: spares taken, rewired cells, nets with other pins
set record [open $::env(ECO_RECORD) w]
puts $record "# taken: spare group master stands_for x_um y_um cone_cell cone_master"
puts $record "# pins: spare {pin=net ...} as the change leaves it"
foreach row $table {
  puts $record [concat taken $row]
}
foreach row $table {
  puts $record [list pins [lindex $row 0] [connections [$block findInst [lindex $row 0]]]]
}
foreach inst $rewired {
  if {![string match spare_* [$inst getName]]} {
    puts $record [list rewired [$inst getName] [[$inst getMaster] getName]]
  }
}
foreach net $changed {
  puts $record [list net [$net getName]]
}
close $record

# Route in detail and save
file mkdir $::env(REPORTS_DIR) $::env(RESULTS_DIR)
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_eco_antennas.log
write_db $::env(RESULTS_DIR)/5_2_route.odb
