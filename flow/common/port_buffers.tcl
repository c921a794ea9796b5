# Buffers on ports under case analysis

# Port buffering passes over inputs under case analysis, which left test_mode driving
# every clock gate's test enable, and a lane's 24 fF of them, straight from its pin.
# Give each such port one buffer beside its pin, so the port sees a single load.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach name $::env(CASE_PORT_BUFFERS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $name is missing or unconnected"
  }
  set net [$bterm getNet]

  # Skip a port that already drives one buffer alone
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    puts "$name: already drives one buffer"
    continue
  }

  # Place the buffer inside the core, level with the pin
  set box [$bterm getBBox]
  set margin [expr {2 * $dbu}]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  insert_buffer -buffer_cell $::env(CASE_PORT_BUFFER) -net [get_nets [$net getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_buffer_$name -net_name ${name}_buffered
  puts "$name: one buffer for [llength $loads] loads"
}
