# Edge pin placement

# Group the block's ports by bus name, each bus in ascending bit order
proc ports_by_bus {} {
  set buses [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
      set bus $name
      set bit 0
    }
    dict lappend buses $bus [list $bit $name]
  }
  dict for {bus bits} $buses {
    dict set buses $bus [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
  }
  return $buses
}

# Place pins one track group apart along an edge, from the given start in um
proc place_edge_pins {names edge layer start pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set left [expr {double([$die xMin]) / $dbu}]
  set right [expr {double([$die xMax]) / $dbu}]
  set bottom [expr {double([$die yMin]) / $dbu}]
  set top [expr {double([$die yMax]) / $dbu}]
  set position $start
  foreach name $names {
    switch $edge {
      east { set location [list $right $position]; set size {0.24 0.024} }
      west { set location [list $left $position]; set size {0.24 0.024} }
      south { set location [list $position $bottom]; set size {0.024 0.24} }
      north { set location [list $position $top]; set size {0.024 0.24} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}
