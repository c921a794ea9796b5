# Lane 0 clock made late
# The wire from the engine's tree to lane 0's clock pin gets 150 ps, so every clock pin
# inside that lane is about 150 ps later than the engine's tree was balanced for.
set lane_root [get_pins -of_objects [get_nets u_lane0/clk]]
set tree_net [get_nets -of_objects [get_pins u_lane0/clk]]
set tree_driver [get_pins -filter "direction == output" -of_objects $tree_net]
set_assigned_delay -net -from $tree_driver -to $lane_root 150
