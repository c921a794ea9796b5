# Constraints of one mode as timed after the tree
set level $::env(DESIGN_NAME)
set mode $::env(MODE)
puts "Constraints of $level, mode $mode"

# Load all three corners, so that the reference pin written is the register nearest the
# mean clock arrival at every corner, not at one alone.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}

# Read the routed level and its parasitics
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# Read the level's constraints against the built tree and write them back
set ::clock_tree_built 1
source constraints/$level.sdc
write_sdc $::env(HANDOFF_SDC)
