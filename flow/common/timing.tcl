# Timing of a saved stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc
estimate_parasitics -placement

# Worst slack over the corners
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Worst setup paths at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Cells, area and utilization
report_design_area
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict incr counts [[$inst getMaster] getType]
  }
}
puts "Instances by class: $counts"
