# Router settings before global placement
# Timing-driven placement may take out a port's buffer, which sign-off requires at every
# port that switches: E31 lost those of ahb_hwdata[8] and ahb_hwdata[22]. Levels that set
# KEEP_PORT_BUFFERS keep them; tools/repair_options.tcl sets it again for global routes.
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS)} {
  set_opt_config -keep_port_buffers 1
}
