# Engine power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails, spine M5 straps, M6 and M7 straps, and the M8-M9 mesh
# The M5 straps lift the spine's rails and stop at the lanes, whose M5 is their own.
# They are as wide and as close as the lane's, since the via stacks down to the rails
# hold most of the drop, and the foot band's port and hold buffers draw the most.
# The first M5 strap keeps 1.5 um from the west edge, since its via pads on M4 would
# otherwise crowd the M4 pins there. M8 and M9 straps keep 1.2 um apart, which the
# kit's spacing table asks of wires over 1 um wide. Vias between M6 and M7 are spread
# to 78 nm and between M8 and M9 to 114 nm, since the default arrays break the kit's
# cut spacing rules on those layers.
define_pdn_grid -name engine -voltage_domains CORE -pins M9
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid engine -layer M8 -width 1.6 -spacing 1.2 -pitch 17.28 -offset 2.0
add_pdn_stripe -grid engine -layer M9 -width 1.6 -spacing 1.2 -pitch 17.28 -offset 2.0
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# Lanes
# The engine's M6 straps cross each lane's M5 supply straps and drop vias onto them.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells lane -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lanes -layers {M5 M6}
