# Engine pins
source [file join [file dirname [info script]] .. common pins.tcl]
set buses [ports_by_bus]
set placed {}

# Return buses, interleaved bit by bit in the memory controller's order (lanes 0, 1, 2, 3)
set returns {}
foreach field {valid ready tag data} {
  set width [llength [dict get $buses rd_ret0_$field]]
  for {set bit 0} {$bit < $width} {incr bit} {
    foreach lane {0 1 2 3} {
      lappend returns [lindex [dict get $buses rd_ret${lane}_$field] $bit]
    }
  }
  lappend placed rd_ret0_$field rd_ret1_$field rd_ret2_$field rd_ret3_$field
}

# Clock and reset at the spine foot, in the middle of the return buses
set middle [expr {[llength $returns] / 2}]
set south [concat [lrange $returns 0 [expr {$middle - 1}]] clk rst_n [lrange $returns $middle end]]
lappend placed clk rst_n

# Requests, candidates, query loads and survivors to the east
foreach bus {
  rd_req_valid rd_req_ready rd_req_addr rd_req_tag
  cand_valid cand_ready cand_last cand_data
  query_valid query_ready query_addr query_data
  surv_valid surv_ready surv_last surv_data
} {
  lappend south {*}[dict get $buses $bus]
  lappend placed $bus
}

# AHB-Lite, test and the fabric clock on the west edge, inside the foot band
set west {}
foreach bus {
  hclk ahb_hresetn ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_haddr ahb_hwdata
  ahb_hreadyout ahb_hresp ahb_hrdata
  test_mode scan_en scan_in scan_out
} {
  lappend west {*}[dict get $buses $bus]
  lappend placed $bus
}

# Every port must be named above
foreach bus [dict keys $buses] {
  if {$bus ni $placed} {
    error "engine port $bus has no place in the pin order"
  }
}

# Centre clk and rst_n on the spine, two M5 tracks apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
set pitch 0.096
set start [expr {0.012 + round(($width / 2.0 - ($middle + 0.5) * $pitch - 0.012) / 0.048) * 0.048}]
puts [format "Engine pins: %d south from %.3f um, %d west, %.3f um apart" [llength $south] $start [llength $west] $pitch]
place_edge_pins $south south M5 $start $pitch
place_edge_pins $west west M4 1.02 $pitch

# Write the memory controller's pin order, west to east
set order [open $::env(RESULTS_DIR)/engine_pin_order.txt w]
puts $order "# Written by flow/engine/pins.tcl: south edge pins of engine, west to east, x in um"
foreach name $south {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  puts $order [format "%-24s %9.3f" $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
}
close $order
