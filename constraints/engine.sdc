# Engine constraints by mode
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
source constraints/engine_$mode.sdc
