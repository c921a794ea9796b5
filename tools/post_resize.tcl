# Port nets under case analysis
# Repair leaves the nets of ports under case analysis unbuffered, and the scan enable
# and test mode reach thousands of pins.
repair_design -case_ports -slew_margin 40
