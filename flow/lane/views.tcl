# Lane abstract views for one corner
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Timing model of this corner
set corner $::env(VIEW_CORNER)
write_timing_model -library_name lane_$corner $::env(VIEWS_DIR)/lane_$corner.lib

# Layout abstract, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/lane.lef
}
