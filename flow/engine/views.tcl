# Engine abstract views for one corner
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# Extract the routed wires
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_ARGS)

# Time against the built tree, so the views carry the engine's insertion delay
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_clock_latency -include_internal_latency

# Timing model of this corner
set corner $::env(VIEW_CORNER)
write_timing_model -library_name engine_$corner $::env(VIEWS_DIR)/engine_$corner.lib

# Layout abstract, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/engine.lef
}
