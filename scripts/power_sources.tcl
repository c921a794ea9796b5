# Supply feed points for sign-off
# Prints [power] sources for a TOML file. For the lane (SOURCES_LEVEL=lane): every
# crossing of the engine's M6 straps with the lane's M5 straps, in the frame of lane 0.
# For the engine (SOURCES_LEVEL=engine): points on its M9 straps at SOURCES_PITCH in
# both directions, which stand for the parent die's bumps.

proc centres {block net layer axis} {
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {$axis eq "x"} {
        lappend found [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      } else {
        lappend found [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  lsort -real -unique $found
}

proc print_sources {net layer points} {
  set entries [lmap point $points {format {["%s", %.3f, %.3f]} $layer {*}$point}]
  puts "sources.$net = \[[join $entries {, }]\]"
}

read_db $::env(SOURCES_ENGINE_DB)
set engine [ord::get_db_block]
set dbu [$engine getDbUnitsPerMicron]

if {$::env(SOURCES_LEVEL) eq "lane"} {
  # Lane 0 and the engine's M6 straps over it
  set lane [$engine findInst u_lane0]
  lassign [$lane getLocation] lane_x lane_y
  set bottom [expr {double($lane_y) / $dbu}]
  set height [expr {double([[$lane getMaster] getHeight]) / $dbu}]
  set rows [dict create]
  foreach net {VDD VSS} {
    dict set rows $net [lmap y [centres $engine $net M6 y] {
      expr {$y > $bottom && $y < $bottom + $height ? $y - $bottom : [continue]}
    }]
  }

  # The lane's M5 straps, from the pins of its abstract, fed where an M6 strap of the
  # same net crosses them
  foreach net {VDD VSS} {
    set points {}
    foreach mpin [[[$lane getMaster] findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M5"} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        foreach y [dict get $rows $net] {
          if {$y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
            lappend points [list $x $y]
          }
        }
      }
    }
    print_sources $net M5 [lsort -unique $points]
  }
} else {
  # Points on every M9 strap near the pitch, spaced by the pitch along it
  set pitch $::env(SOURCES_PITCH)
  set die [$engine getDieArea]
  set height [expr {double([$die yMax]) / $dbu}]
  foreach net {VDD VSS} {
    set points {}
    set next 0.0
    foreach x [centres $engine $net M9 x] {
      if {$x < $next} continue
      set next [expr {$x + $pitch - 1.0}]
      for {set y [expr {$pitch / 2.0}]} {$y < $height} {set y [expr {$y + $pitch}]} {
        lappend points [list $x $y]
      }
    }
    print_sources $net M9 $points
  }
}
