# Lane power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and M5 straps over the whole lane
# The M5 straps are also the lane's supply pins, where the engine's M6 straps land.
# They are 0.216 um wide and stand 2.7 um apart, so that the via stacks down to the
# rails hold two cuts a layer and three straps of each net cross the metadata RAM,
# whose drop was over the lane's share with narrower straps twice as far apart.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3 -extend_to_boundary
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# Memories
# The straps cross each memory's horizontal M4 supply pins and drop vias onto them. Each
# crossing takes one VIA45 of the technology, whose M4 is 24 nm tall. A generated via or an
# array fills the pin's full 96 nm of M4, an even multiple of the minimum width, which
# M4.W.3 forbids.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeregfile_64x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5} -fixed_vias {VIA45} -max_rows 1 -max_columns 1
