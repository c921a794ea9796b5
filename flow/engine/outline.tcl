# Engine outline from the lane abstract and the spine's synthesized area
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lane size and spine area
set spine_area 0.0
set lane_width 0.0
set lane_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "lane"} {
    set lane_width [expr {double([$master getWidth]) / $dbu}]
    set lane_height [expr {double([$master getHeight]) / $dbu}]
  } else {
    set spine_area [expr {$spine_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
if {$lane_width == 0.0} {
  error "no lane instance in the engine netlist"
}

# Fixed parts of the plan
# The channel between the lower and upper lane of a side holds no logic. The foot band
# is at least as tall as the west edge's AHB, test and clock pins need.
set aspect 1.2
set channel 4.32
set foot_least 21.6
# A spine of 25 um pushed the sorted queue out into the foot band, across the whole
# width of the die; the plan's 40 um keeps it in the spine
set spine_least 40.0
set spine_utilization 0.5

# Grow the foot band until the spine is wide enough for the 1.2:1 outline and its cells
set grid 2.16
set foot $foot_least
while 1 {
  set height [expr {$foot + 2 * $lane_height + $channel}]
  set width [expr {$aspect * $height}]
  set spine [expr {$width - 2 * $lane_width}]
  set room [expr {$spine * ($height - $foot) + $width * $foot}]
  if {$spine >= $spine_least && $room * $spine_utilization >= $spine_area} {
    break
  }
  set foot [expr {$foot + $grid}]
}

# Snap the width to sites and M5 tracks, the height to rows and M4 tracks
set width [expr {ceil($width / 0.432) * 0.432}]
set height [expr {ceil($height / 0.27) * 0.27}]
puts [format "Engine outline: %.3f x %.3f um (%.2f:1), foot band %.2f um, spine %.2f um, spine cells %.1f um2" \
  $width $height [expr {$width / $height}] $foot [expr {$width - 2 * $lane_width}] $spine_area]

# Keep the rows two rows above the die's south edge
# A supply rail on the die's edge, or beside the M5 pins of the south edge, gets no via
# stack up to the M5 straps, under the densest rows of the engine. The lanes reach the
# north edge, so it keeps its rows.
set row 0.54

# Write the outline and the plan's sizes for the flow
set out [open $::env(OUTLINE_FILE) w]
puts $out "# Written by flow/engine/outline.tcl from the synthesized netlist and the lane abstract"
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $width $height]
puts $out [format "export CORE_AREA = 0 %.3f %.3f %.3f" $row $width $height]
puts $out [format "export ENGINE_FOOT_HEIGHT = %.3f" $foot]
puts $out [format "export ENGINE_LANE_CHANNEL = %.3f" $channel]
close $out
