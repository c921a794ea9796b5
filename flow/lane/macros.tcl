# Lane memory placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the memories by master, tables in index order
set tables {}
set metadata {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend tables [$inst getName] }
    fakeregfile_64x64 { lappend metadata [$inst getName] }
  }
}
set tables [lsort -dictionary $tables]
if {[llength $tables] != 5 || [llength $metadata] != 1} {
  error "lane needs five query tables and one metadata RAM, found [llength $tables] and [llength $metadata]"
}

# Snap a coordinate down to the site and row grid
proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# Table pitch and channels
# A shared channel holds the two facing pin bands and the two tables' slices.
set table_width 33.25
set table_height 46.8
set channel 27.0
set second_column [snap [expr {$core_left + $table_width + $channel}] 0.054]
# The memories of the third column stand apart from the second by a gap, since
# abutting obstructions break the metal spacing rules on M1 to M4.
set third_column [expr {ceil(($second_column + $table_width + 0.3) / 0.054) * 0.054}]
set north_row [snap [expr {$core_top - $table_height}] 0.27]
set south_row $core_bottom

# North row: tables 0 and 1 face the first channel, table 2 faces east
place_macro -macro_name [lindex $tables 0] -location [list $core_left $north_row] -orientation MY
place_macro -macro_name [lindex $tables 1] -location [list $second_column $north_row] -orientation R0
place_macro -macro_name [lindex $tables 2] -location [list $third_column $north_row] -orientation MY

# South row: tables 3 and 4 face the second channel, the metadata RAM faces east
place_macro -macro_name [lindex $tables 3] -location [list $core_left $south_row] -orientation MY
place_macro -macro_name [lindex $tables 4] -location [list $second_column $south_row] -orientation R0
place_macro -macro_name [lindex $metadata 0] -location [list $third_column $south_row] -orientation MY

# Reserve the pin bands for hold buffers
# Logic keeps out of a 5.4 um band in front of each memory's M4 pin edge during global
# placement, so the buffers that hold repair adds at every input have room there.
set band 5.4
foreach name [concat $tables $metadata] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + round($band * $dbu)}]
  } else {
    set x1 [expr {[$box xMin] - round($band * $dbu)}]
    set x2 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
  $inst setPlacementStatus FIRM
}
