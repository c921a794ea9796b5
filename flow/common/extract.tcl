# Parasitics of a routed DEF, extracted the way sign-off extracts them
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Take the platform's via resistances, in the units of its libraries
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
source $::env(SET_RC_TCL)
puts "Via resistance of V1: [[[ord::get_db_tech] findLayer V1] getResistance] ohm"

# Extract and write
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
