# Lane pins
source [file join [file dirname [info script]] .. common pins.tcl]

# Order the buses from south to north along the east edge; the clock sits in the middle
set lower {
  ret_valid ret_tag ret_data ret_ready
  meta_write meta_slot meta_index meta_qid meta_coarse meta_release
  table_write table_select table_row
}
set upper {
  table_data
  live_slot0 live_slot1 live_threshold0 live_threshold1 hold
  done_valid done_survive done_qid done_index done_distance
  error_digit error_tag
  reset_in test_mode scan_en scan_in scan_out
}

# Every port must be named above
set buses [ports_by_bus]
set named [concat $lower clk $upper]
foreach bus [dict keys $buses] {
  if {$bus ni $named} {
    error "lane port $bus has no place in the pin order"
  }
}
set order {}
foreach bus $named {
  if {[dict exists $buses $bus]} {
    lappend order {*}[dict get $buses $bus]
  }
}

# Spread the pins evenly on M4 tracks over the east edge
set block [ord::get_db_block]
set height [expr {double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron]}]
set track 0.048
set pitch [expr {floor(($height - 4.0) / [llength $order] / $track) * $track}]
set span [expr {$pitch * ([llength $order] - 1)}]
set start [expr {0.012 + round(($height - $span) / 2.0 / $track) * $track}]
puts [format "Lane pins: %d on the east edge, %.3f um apart" [llength $order] $pitch]
place_edge_pins $order east M4 $start $pitch
