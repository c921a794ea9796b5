# Functional change of a routed layout by the router's own netlist update
# The router pairs registers, blocks and ports by name, proves the logic that still serves
# equal, and keeps it with its wires. Only the logic that differs comes in, near its
# readers, unplaced.
set changed [update_netlist $::env(ECO_TARGET_DB)]
puts "Nets with other pins after the netlist update: $changed"
