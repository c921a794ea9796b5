# Mean clock arrival at one corner
set level $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
puts "Mean clock arrival of $level at $corner"

# Read the routed level and its parasitics
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Time the functional mode against the built tree
set ::env(MODE) func
set ::clock_tree_built 1
source constraints/$level.sdc

# Write each clock's mean arrival in ps
set stream [open $::env(HANDOFF_ARRIVAL) w]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set mean [mean_clock_arrival $name]
  # mean_clock_arrival gives 0 for a clock that reaches no register through a built tree.
  if {$mean <= 0} {
    error "$name has no clock arrival at $corner"
  }
  puts [format "Mean arrival of %s at %s: %.2f ps" $name $corner $mean]
  puts $stream [format "%s %s %.2f" $corner $name $mean]
}
close $stream
