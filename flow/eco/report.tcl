# Timing through the ECO's cells, one corner
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(FLOW_SDC)
read_spef $::env(ECO_REPORT_SPEF)
set_propagated_clock [all_clocks]

# Collect the cells of the ECO's list that this layout holds, where a list is given
set block [ord::get_db_block]
set cells {}
if {[info exists ::env(ECO_RECORD)] && $::env(ECO_RECORD) ne ""} {
  set in [open $::env(ECO_RECORD)]
  while {[gets $in line] >= 0} {
    lassign $line kind name
    if {$kind in {added rewired resized taken} && [$block findInst $name] ne "NULL"} {
      lappend cells $name
    }
  }
  close $in
  puts "ECO report on $::env(ECO_REPORT_DB): [llength $cells] cells of the ECO's list are present"
} else {
  puts "ECO report on $::env(ECO_REPORT_DB): no ECO list, design and intake path only"
}

# Report the worst paths of the design and through those cells
puts "Design:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
if {[llength $cells]} {
  set pins [get_pins -of_objects [get_cells $cells] -filter "direction == output"]
  puts "Through the ECO's cells:"
  report_checks -path_delay max -through $pins -format end -digits 1
  report_checks -path_delay min -through $pins -format end -digits 1
  report_checks -path_delay max -through $pins -fields {fanout cap slew} -digits 1
}

# Report the intake path: the worst from the candidate head registers, whose coarse
# distance, tag and valid feed the rejection, the pop and the issue stage
set head [get_cells -quiet {u_foot.u_candidate.out_*}]
puts "Intake path, from [llength $head] candidate head registers:"
report_checks -path_delay max -from $head -format end -group_path_count 3 -digits 1
report_checks -path_delay max -from $head -digits 1
