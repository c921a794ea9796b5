# Router settings after placement
# Repairs leave nets into the lanes and over them without the router's own crosstalk
# buffers, which no limit asks for. At the engine's global route these took 3,216
# buffers on 3,145 nets (run E23). The settings stay in the database for later stages.
set_signoff_parts -noise_cures 0

# Buffer port nets under case analysis
# Repair leaves the nets of ports under case analysis unbuffered, and the scan enable
# and test mode reach thousands of pins.
repair_design -case_ports -slew_margin 40
