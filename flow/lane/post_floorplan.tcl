# Lane floorplan hooks
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir lane macros.tcl]
source [file join $flow_dir common scan_swap.tcl]
