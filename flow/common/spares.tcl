# Spare cell groups
# Groups of spare cells on a grid over the placeable rows, where the logic is, so that a
# later change can be made in the metal layers alone. They are placed on legal sites and
# fixed before detailed placement, so every later step places the design around them.
# The flow sources this hook inside a procedure, so the names that the procedures below
# share are global.
global block db dbu unit groups reach rows_by_y row_height taken most_used regions grids cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set level $::env(DESIGN_NAME)
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set least_cells $::env(SPARE_LEAST_CELLS)

# Units by instance name, first match wins
if {$level eq "engine"} {
  set unit_patterns {
    intake {^u_intake\.}
    thresholds {^u_threshold_table\.}
    loads {^u_query_load\.}
    stages {^gen_stage}
    merge {^u_merge\.}
    queue {^u_sorted_queue\.}
    output {^u_output_buffer\.}
    registers {^u_registers\.|^u_ahb_slave\.}
    ports {^u_foot\.}
    reset {^u_reset_sync\.|^reset_core}
  }
} else {
  set unit_patterns {
    slice0 {^g_table\\\[0\\\]\.u_slice\.}
    slice1 {^g_table\\\[1\\\]\.u_slice\.}
    slice2 {^g_table\\\[2\\\]\.u_slice\.}
    slice3 {^g_table\\\[3\\\]\.u_slice\.}
    slice4 {^g_table\\\[4\\\]\.u_slice\.}
    decode {^u_decode\.}
    finish {^u_accumulate\.|^u_finish\.}
    control {^u_control\.}
    input {^u_fifo\.|_reg}
  }
}

# Name the unit of each named cell
set logic {}
set unit [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  lappend logic $inst
  foreach {name pattern} $unit_patterns {
    if {[regexp $pattern [$inst getName]]} {
      dict set unit $inst $name
      break
    }
  }
}
puts "Spares: [llength $logic] logic cells, [dict size $unit] named by unit"

# Trace unnamed logic forward to the unit of the first named cell it feeds
for {set pass 0} {$pass < 24} {incr pass} {
  set found 0
  foreach inst $logic {
    if {[dict exists $unit $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {[dict exists $unit $other]} {
          dict set unit $inst [dict get $unit $other]
          incr found
          break
        }
      }
      if {[dict exists $unit $inst]} break
    }
  }
  if {$found == 0} break
}
puts "Spares: [dict size $unit] of [llength $logic] logic cells traced to a unit"

# Placeable regions of the floorplan
set core [$block getCoreArea]
if {$level eq "engine"} {
  # Foot band below the lanes, and the spine between them
  set foot [expr {round($::env(ENGINE_FOOT_HEIGHT) * $dbu)}]
  set west [$core xMin]
  set east [$core xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
      set west [expr {max($west, [$box xMax])}]
    } else {
      set east [expr {min($east, [$box xMin])}]
    }
  }
  set regions [list \
    foot [list [$core xMin] [$core yMin] [$core xMax] $foot] \
    spine [list $west $foot $east [$core yMax]]]
} else {
  set regions [list core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
}

# Gather logic into grid cells of about the pitch, region by region
set cells [dict create]
foreach {region box} $regions {
  lassign $box x1 y1 x2 y2
  set columns [expr {max(1, round(double($x2 - $x1) / $pitch))}]
  set rows [expr {max(1, round(double($y2 - $y1) / $pitch))}]
  dict set grids $region [list $x1 $y1 [expr {double($x2 - $x1) / $columns}] [expr {double($y2 - $y1) / $rows}] $columns $rows]
}
foreach inst $logic {
  lassign [$inst getLocation] x y
  foreach {region box} $regions {
    lassign $box x1 y1 x2 y2
    if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} continue
    lassign [dict get $grids $region] gx gy width height
    set key [list $region [expr {int(($x - $gx) / $width)}] [expr {int(($y - $gy) / $height)}]]
    dict lappend cells $key $inst
    break
  }
}

# Sites taken in each row: taps, fixed cells and soft pin bands
set rows_by_y [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  dict lappend rows_by_y $y [list $x [expr {$x + [$row getSiteCount] * [$site getWidth]}] [$row getOrient] [$site getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  dict for {y spans} $rows_by_y {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_at {y x1 x2} {
  upvar #0 taken taken
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

# Legal sites for a group's cells, row by row within a window around an anchor
proc fill_window {insts cx cy} {
  upvar #0 rows_by_y rows_by_y row_height row_height taken taken dbu dbu
  set window [expr {round(3.24 * $dbu)}]
  set keyed [lmap y [dict keys $rows_by_y] {list [expr {abs($y + $row_height / 2 - $cy)}] $y}]
  set order [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set placed {}
  set queue $insts
  foreach y [lrange $order 0 40] {
    foreach span [dict get $rows_by_y $y] {
      lassign $span row_x1 row_x2 orient site
      set left [expr {max($row_x1, $cx - $window / 2)}]
      set right [expr {min($row_x2, $cx + $window / 2)}]
      set x [expr {$row_x1 + int(ceil(double($left - $row_x1) / $site)) * $site}]
      while {[llength $queue] && $x < $right} {
        set inst [lindex $queue 0]
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $right} break
        if {[free_at $y $x [expr {$x + $width}]]} {
          lappend placed [list $inst $x $y $orient $width]
          dict lappend taken $y [list $x [expr {$x + $width}]]
          set queue [lrange $queue 1 end]
          incr x $width
        } else {
          incr x $site
        }
      }
    }
    if {![llength $queue]} break
  }
  if {[llength $queue]} {
    # Give the sites back
    foreach entry $placed {
      lassign $entry inst x y orient width
      dict set taken $y [lrange [dict get $taken $y] 0 end-1]
    }
    return 0
  }
  foreach entry $placed {
    lassign $entry inst x y orient width
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  return 1
}

# Free stretches of a row: its span less the sites already taken
proc free_spans {y x1 x2} {
  upvar #0 taken taken
  set spans [list [list $x1 $x2]]
  if {[dict exists $taken $y]} {
    foreach cut [dict get $taken $y] {
      lassign $cut c1 c2
      set next {}
      foreach span $spans {
        lassign $span s1 s2
        if {$c2 <= $s1 || $c1 >= $s2} {
          lappend next $span
          continue
        }
        if {$c1 > $s1} {
          lappend next [list $s1 $c1]
        }
        if {$c2 < $s2} {
          lappend next [list $c2 $s2]
        }
      }
      set spans $next
    }
  }
  return $spans
}

# Anchors nearest a point first, each the nearest point of a free stretch of a row
proc anchors {cx cy} {
  upvar #0 rows_by_y rows_by_y dbu dbu
  set window [expr {round(3.24 * $dbu)}]
  set anchors {}
  dict for {y spans} $rows_by_y {
    foreach span $spans {
      lassign $span row_x1 row_x2
      foreach free [free_spans $y $row_x1 $row_x2] {
        lassign $free free_x1 free_x2
        if {$free_x2 - $free_x1 < $window} continue
        set ax [expr {min(max($cx, $free_x1 + $window / 2), $free_x2 - $window / 2)}]
        lappend anchors [list [expr {abs($ax - $cx) + abs($y - $cy)}] $ax $y]
      }
    }
  }
  lmap anchor [lrange [lsort -integer -index 0 $anchors] 0 200] {lrange $anchor 1 2}
}

# Centre of a group moved to the nearest place that can take it
proc snap {centre} {
  lindex [anchors {*}$centre] 0
}

# Fill the group's cells around the nearest anchor that has room
proc place_group {insts cx cy} {
  upvar #0 dbu dbu
  foreach anchor [anchors $cx $cy] {
    lassign $anchor ax ay
    if {[fill_window $insts $ax $ay]} {
      return [list $ax $ay]
    }
  }
  error "no room for spare group at ([expr {double($cx) / $dbu}], [expr {double($cy) / $dbu}])"
}

# Centre and unit of a set of cells
proc centre {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {round($sx / [llength $insts])}] [expr {round($sy / [llength $insts])}]
}
proc main_unit {insts} {
  upvar #0 unit unit
  set counts [dict create]
  foreach inst $insts {
    if {[dict exists $unit $inst]} {
      dict incr counts [dict get $unit $inst]
    }
  }
  set best ""
  set most 0
  dict for {name count} $counts {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  return $best
}

# Unit of the traced cell nearest a point
proc nearest_unit {x y} {
  upvar #0 unit unit
  set best ""
  set least 0
  dict for {inst name} $unit {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $least} {
      set best $name
      set least $distance
    }
  }
  return $best
}

# Place one group a grid cell where the logic is dense enough
set groups {}
dict for {key insts} $cells {
  if {[llength $insts] < $least_cells} continue
  lappend groups [list [lindex $key 0] [snap [centre $insts]] $insts]
}

# Grid cell of a point, or nothing outside the regions
proc grid_key {x y} {
  upvar #0 regions regions grids grids
  foreach {region box} $regions {
    lassign $box x1 y1 x2 y2
    if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} continue
    lassign [dict get $grids $region] gx gy width height
    return [list $region [expr {int(($x - $gx) / $width)}] [expr {int(($y - $gy) / $height)}]]
  }
  return ""
}

# Whether a group lies within reach of a point in both axes
proc reached {x y} {
  upvar #0 groups groups reach reach
  foreach group $groups {
    lassign [lindex $group 1] gx gy
    if {abs($x - $gx) <= $reach && abs($y - $gy) <= $reach} {
      return 1
    }
  }
  return 0
}

# Add groups until every point is reached: each new group stands at the centre of the
# points out of reach within reach of the first of them
proc cover {points what} {
  upvar #0 groups groups reach reach cells cells
  set far [lmap point $points {expr {[reached {*}$point] ? [continue] : $point}}]
  while {[llength $far]} {
    lassign [lindex $far 0] fx fy
    set near [lmap point $far {expr {abs([lindex $point 0] - $fx) <= $reach && abs([lindex $point 1] - $fy) <= $reach ? $point : [continue]}}]
    set sx 0.0
    set sy 0.0
    foreach point $near {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    set cx [expr {round($sx / [llength $near])}]
    set cy [expr {round($sy / [llength $near])}]
    set key [grid_key $cx $cy]
    set insts [expr {[dict exists $cells $key] ? [dict get $cells $key] : {}}]
    set centre [snap [list $cx $cy]]
    lassign $centre gx gy
    if {abs($gx - $fx) <= $reach && abs($gy - $fy) <= $reach} {
      lappend groups [list [lindex $key 0] $centre $insts]
      puts "Spares: a group for [llength $near] $what out of reach in grid cell $key"
      set far [lmap point $far {expr {[reached {*}$point] ? [continue] : $point}}]
    } else {
      # Leave points that no free site within reach can serve, such as cells that global
      # placement left over a macro, to the groups nearest the rows they are legalized to
      puts [format "Spares: %d %s at (%.1f, %.1f) um have no free site within reach" [llength $near] $what \
        [expr {double($fx) / $::dbu}] [expr {double($fy) / $::dbu}]]
      set far [lmap point $far {expr {$point in $near ? [continue] : $point}}]
    }
  }
}

# Give every unit with enough logic outside the foot band a group of its own name, in the
# grid cell that holds most of its cells, since a unit that leads no grid cell would have
# none
set named [dict create]
foreach group $groups {
  lassign $group region centre insts
  if {$region ne "foot"} {
    dict set named [main_unit $insts] 1
  }
}
foreach {name pattern} $unit_patterns {
  set members {}
  dict for {key insts} $cells {
    if {[lindex $key 0] eq "foot"} continue
    foreach inst $insts {
      if {[dict exists $unit $inst] && [dict get $unit $inst] eq $name} {
        lappend members $inst
      }
    }
  }
  if {[llength $members] < $least_cells || [dict exists $named $name]} continue
  set best {}
  dict for {key insts} $cells {
    if {[lindex $key 0] eq "foot"} continue
    set here [lmap inst $insts {expr {[dict exists $unit $inst] && [dict get $unit $inst] eq $name ? $inst : [continue]}}]
    if {[llength $here] > [llength $best]} {
      set best $here
    }
  }
  if {[llength $best]} {
    lappend groups [list "unit:$name" [snap [centre $best]] $best]
    puts "Spares: a group of its own for $name ([llength $members] cells, [llength $best] in its grid cell)"
  }
}

# Add groups for logic that no group reaches
# Cells that global placement left over a macro or in a channel are legalized into the
# rows nearby, which the row points below cover.
set points {}
foreach inst $logic {
  lassign [$inst getLocation] x y
  if {[grid_key $x $y] ne ""} {
    lappend points [list $x $y]
  }
}
cover $points "logic cells"

# Add groups for placeable rows that no group reaches, where later repair and clock
# buffers can land, on a lattice of about 2.7 um
set lattice [expr {round(2.7 * $dbu)}]
set picked [dict create]
set last_y ""
foreach y [lsort -integer -unique [lmap row [$block getRows] {lindex [$row getOrigin] 1}]] {
  if {$last_y eq "" || $y - $last_y >= $lattice} {
    dict set picked $y 1
    set last_y $y
  }
}
set points {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {![dict exists $picked $y]} continue
  set x2 [expr {$x + [$row getSiteCount] * [[$row getSite] getWidth]}]
  for {} {$x < $x2} {incr x $lattice} {
    if {[grid_key $x $y] ne ""} {
      lappend points [list $x $y]
    }
  }
}
cover $points "row points"

# Most used AND-OR and OR-AND kinds of the level's netlist, as SLVT cells
set families [dict create]
foreach inst $logic {
  if {[regexp {^(AO|OA)([0-9]+)x[0-9]+_ASAP7} [[$inst getMaster] getName] -> kind inputs]} {
    dict incr families "$kind$inputs"
  }
}
proc slvt {family} {
  upvar #0 db db
  foreach drive {x2 x1} {
    set master [$db findMaster ${family}${drive}_ASAP7_75t_SL]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "no SLVT cell of $family"
}
foreach kind {AO OA} {
  set best ""
  set most 0
  dict for {family count} $families {
    if {[string match ${kind}* $family] && $count > $most} {
      set best $family
      set most $count
    }
  }
  set most_used($kind) [slvt $best]
  puts "Spares: most used $kind kind $best ($most cells), spare [$most_used($kind) getName]"
}

# Cells of a group
# Each group has one buffer and one inverter, alternately x2 and x4 from group to group
proc base_kinds {index} {
  upvar #0 db db most_used most_used
  set drive [expr {$index % 2 ? 4 : 2}]
  set other [expr {$index % 2 ? 2 : 4}]
  list \
    buf [$db findMaster BUFx${drive}_ASAP7_75t_SL] \
    inv [$db findMaster INVx${other}_ASAP7_75t_SL] \
    nand2 [$db findMaster NAND2x2_ASAP7_75t_SL] \
    nor2 [$db findMaster NOR2x2_ASAP7_75t_SL] \
    nand3 [$db findMaster NAND3x2_ASAP7_75t_SL] \
    nor3 [$db findMaster NOR3x2_ASAP7_75t_SL] \
    aoi22 [$db findMaster AOI22x1_ASAP7_75t_SL] \
    oai22 [$db findMaster OAI22x1_ASAP7_75t_SL] \
    ao $most_used(AO) \
    oa $most_used(OA)
}

# Extra buffers and inverters near the intake, threshold table and register file
# A metal-only change there must find at least what release 1.2's change took as an ECO,
# because it cannot resize a start cell either.
set extra [dict create]
if {$level eq "engine"} {
  set near {}
  foreach group $groups {
    lassign [lindex $group 1] gx gy
    foreach inst $logic {
      if {[dict exists $unit $inst] && [dict get $unit $inst] in {intake thresholds registers}} {
        lassign [$inst getLocation] x y
        if {abs($x - $gx) <= $reach && abs($y - $gy) <= $reach} {
          lappend near [lsearch -exact $groups $group]
          break
        }
      }
    }
  }
  set count [llength $near]
  if {$count == 0} {
    error "no spare group lies within reach of the intake"
  }
  foreach {kind master need} [list buf BUFx3_ASAP7_75t_SL $::env(SPARE_INTAKE_BUFFERS) inv INVx2_ASAP7_75t_SL $::env(SPARE_INTAKE_INVERTERS)] {
    set more [expr {max(0, $need - $count)}]
    for {set index 0} {$index < $more} {incr index} {
      dict lappend extra [lindex $near [expr {$index % $count}]] $kind [$db findMaster $master]
    }
    puts "Spares: $count groups near the intake, threshold table and register file, $more more ${kind}s for $need"
  }
}

# Group beside the AHB slave, which takes the fabric clock's spare flops
# Where no group lies within reach of the slave's centre, the slave gets a group of its own.
set fabric_group -1
if {$level eq "engine"} {
  # Take the grid cell that holds most of the slave's cells, which lie by the fabric pins
  set slave {}
  dict for {key insts} $cells {
    set here [lmap inst $insts {expr {[string match {u_ahb_slave.*} [$inst getName]] ? $inst : [continue]}}]
    if {[llength $here] > [llength $slave]} {
      set slave $here
    }
  }
  lassign [centre $slave] sx sy
  set nearest 0
  foreach group $groups {
    lassign [lindex $group 1] gx gy
    set distance [expr {max(abs($gx - $sx), abs($gy - $sy))}]
    if {$fabric_group < 0 || $distance < $nearest} {
      set fabric_group [lsearch -exact $groups $group]
      set nearest $distance
    }
  }
  if {$nearest > $reach} {
    set fabric_group [llength $groups]
    lappend groups [list [expr {$sy < $foot ? "foot" : "spine"}] [snap [list $sx $sy]] $slave]
    set nearest 0
  }
  puts [format "Spares: %d cells of the AHB slave around (%.1f, %.1f) um, their group %.1f um from it" \
    [llength $slave] [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] [expr {double($nearest) / $dbu}]]
}

# Nets of the clocks and the scan enable
proc port_net {name} {
  upvar #0 block block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $name is missing or unconnected"
  }
  $bterm getNet
}
set clock_net [port_net clk]
set enable_net [port_net $::env(SCAN_ENABLE_PORT)]
set flop [$db findMaster $::env(SPARE_FLOP)]

# Next free index of a kind within a group
proc dict_next {name key} {
  upvar $name counts
  set next [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
  dict set counts $key [expr {$next + 1}]
  return $next
}

# Make each group: tie cells, logic, flops, then its sites
set index 0
set made 0
foreach group [lsort -integer -index 1 [lsort -integer -index 0 [lmap group $groups {list [lindex $group 1 0] [lindex $group 1 1] $group}]]] {
  set group [lindex $group 2]
  set position [lsearch -exact $groups $group]
  lassign $group region centre insts
  lassign $centre cx cy
  if {[string match unit:* $region]} {
    set region [string range $region 5 end]
  } elseif {$region ne "foot"} {
    set region [main_unit $insts]
  }
  if {$region eq ""} {
    set region [nearest_unit $cx $cy]
  }
  set prefix [format "spare_%02d_%s" $index $region]
  set high [odb::dbNet_create $block [format "spare_%02d_high" $index]]
  set low [odb::dbNet_create $block [format "spare_%02d_low" $index]]
  set members {}

  # Tie cells, shared by every input of the group
  foreach {role master net pin} [list tiehi TIEHIx1_ASAP7_75t_SL $high H tielo TIELOx1_ASAP7_75t_SL $low L] {
    set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
    [$tie findITerm $pin] connect $net
    $tie setDoNotTouch 1
    lappend members $tie
  }

  # Logic, inputs tied, outputs left open
  # Inputs of AND-type gates go low and those of OR-type gates high, so each output rests
  # at a known level.
  set kinds [base_kinds $index]
  if {[dict exists $extra $position]} {
    lappend kinds {*}[dict get $extra $position]
  }
  set counts [dict create]
  foreach {kind master} $kinds {
    set inst [odb::dbInst_create $block $master ${prefix}_$kind[dict_next counts $kind]]
    set tie [expr {[regexp {^(nor|oai|oa)} $kind] ? $high : $low}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie
      }
    }
    $inst setDoNotTouch 1
    lappend members $inst
  }

  # Flops on the ungated clock, data tied low; the stitch connects their scan input
  # The flops stay free of do-not-touch, which stops the tree builder.
  set clocks [list flop $clock_net flop $clock_net]
  if {$position == $fabric_group} {
    lappend clocks hflop [port_net hclk] hflop [port_net hclk]
  }
  set counts [dict create]
  foreach {role net} $clocks {
    set inst [odb::dbInst_create $block $flop ${prefix}_$role[dict_next counts $role]]
    [$inst findITerm CLK] connect $net
    [$inst findITerm D] connect $low
    [$inst findITerm SE] connect $enable_net
    lappend members $inst
  }

  $high setDoNotTouch 1
  $low setDoNotTouch 1
  lassign [place_group $members $cx $cy] ax ay
  puts [format "Spares: %s at (%.1f, %.1f) um, %d cells" $prefix [expr {double($ax) / $dbu}] [expr {double($ay) / $dbu}] [llength $members]]
  incr made [llength $members]
  incr index
}

# Connect the supplies of the new cells
global_connect
puts "Spares: $index groups, $made cells, [format %.2f [expr {100.0 * $made / [llength $logic]}]]% of the logic cells"
