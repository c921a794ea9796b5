# Lane outline from the synthesized area
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and memory area
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Size the core for 52% starting utilization at the plan's 160:130 shape
set utilization 0.52
set aspect [expr {130.0 / 160.0}]
set core_area [expr {$area / $utilization}]

# Snap the width to sites and M5 tracks, the height to rows and M4 tracks
set width_grid 0.432
set height_grid 2.16
set width [expr {ceil(sqrt($core_area / $aspect) / $width_grid) * $width_grid}]
set height [expr {ceil($core_area / $width / $height_grid) * $height_grid}]

puts [format "Lane outline: %.3f x %.3f um for %.1f um2 of cells and memories (%.1f%% utilization)" \
  $width $height $area [expr {100.0 * $area / ($width * $height)}]]

# Keep the rows one row inside the die at top and bottom
# A supply rail on the die's edge gets no via stack up to the M5 straps, and a clock
# buffer in the top row then dropped 18 mV on VSS.
set row 0.27

# Write the outline for the flow
set out [open $::env(OUTLINE_FILE) w]
puts $out "# Written by flow/lane/outline.tcl from the synthesized netlist"
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $width $height]
puts $out [format "export CORE_AREA = 0 %.3f %.3f %.3f" $row $width [expr {$height - $row}]]
close $out
