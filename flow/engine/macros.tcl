# Engine lane placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]

# Find the lanes by master, indexed by the number that ends their names
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane"} {
    if {![regexp {([0-9]+)$} [$inst getName] -> index]} {
      error "lane instance [$inst getName] has no index"
    }
    dict set lanes $index $inst
  }
}
if {[lsort [dict keys $lanes]] ne {0 1 2 3}} {
  error "engine needs lanes 0 to 3, found [dict keys $lanes]"
}
set master [[dict get $lanes 0] getMaster]
set lane_width [expr {double([$master getWidth]) / $dbu}]
set lane_height [expr {double([$master getHeight]) / $dbu}]

# Rows of the plan
set foot $::env(ENGINE_FOOT_HEIGHT)
set channel $::env(ENGINE_LANE_CHANNEL)
set lower $foot
set upper [expr {$foot + $lane_height + $channel}]
set east [expr {$die_width - $lane_width}]

# Lanes 0 and 2 west in R0, 1 and 3 east in MY, all pins facing the spine
place_macro -macro_name [[dict get $lanes 0] getName] -location [list 0 $lower] -orientation R0 -exact
place_macro -macro_name [[dict get $lanes 1] getName] -location [list $east $lower] -orientation MY -exact
place_macro -macro_name [[dict get $lanes 2] getName] -location [list 0 $upper] -orientation R0 -exact
place_macro -macro_name [[dict get $lanes 3] getName] -location [list $east $upper] -orientation MY -exact
dict for {index inst} $lanes {
  $inst setPlacementStatus FIRM
}
