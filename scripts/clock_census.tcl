# Clock tree insertion delay census

# Read the settings
set run $::env(CLOCK_RUN)
set level $::env(DESIGN_NAME)
set corner slow
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
}
set libraries $::env(SLOW_LIB_FILES)
if {[info exists ::env(CLOCK_LIBS)] && $::env(CLOCK_LIBS) ne ""} {
  set libraries $::env(CLOCK_LIBS)
}
set sdc constraints/${level}_func.sdc
if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
  set sdc $::env(CLOCK_SDC)
}
set spef ""
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef $::env(CLOCK_SPEF)
}
set clock_port clk
if {[info exists ::env(CLOCK_PORT)]} {
  set clock_port $::env(CLOCK_PORT)
}

# Stop on anything that keeps the census from running
proc fail {text} {
  puts "FAIL $text"
  puts "Clock census of $::level, run $::run: FAIL"
  exit 1
}

# Choose between extracted and estimated wires
set estimate placement
if {[info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE) ne ""} {
  set estimate $::env(CLOCK_ESTIMATE)
}
if {$estimate ni {placement global_routing}} {
  fail "CLOCK_ESTIMATE is $estimate, not placement or global_routing"
}
set wires [expr {$spef ne "" ? "extracted wires" : $estimate eq "placement" ? "wires estimated from the placement" : "wires estimated from the global routes"}]
puts "Clock census of $level, run $run, corner $corner, $wires"

# Check the inputs are there
set inputs [concat [list $::env(CLOCK_DB) $sdc] $libraries]
if {$spef ne ""} {
  lappend inputs $spef
}
if {[info exists ::env(CLOCK_COMPARE)] && $::env(CLOCK_COMPARE) ne ""} {
  lappend inputs $::env(CLOCK_COMPARE)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "input file $file is missing"
  }
}

# Read the libraries and the layout
puts "Reading $::env(CLOCK_DB)"
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the wires, or estimate them as the flow does
# The clock wires are estimated on M5, where the tree is routed, as flow/common/pre_cts.tcl
# sets them before the tree is built.
if {$spef ne ""} {
  puts "Reading $spef"
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -$estimate
}

# Time against the built tree
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# Classify a master on the clock network
proc clock_role {master} {
  set name [$master getName]
  if {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
    return buffer
  }
  if {[regexp {^ICG} $name]} {
    return gate
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name]} {
    return register
  }
  if {[$master isBlock] && [string match fake* $name]} {
    return memory
  }
  if {[$master isBlock]} {
    return block
  }
  return logic
}

# Name the threshold voltage of a master
proc vt_of {name} {
  if {[regexp {_SL$} $name]} {
    return SLVT
  }
  if {[regexp {_L$} $name]} {
    return LVT
  }
  if {[regexp {_R$} $name]} {
    return RVT
  }
  return -
}

# Walk the tree from the clock port
puts "Walking the tree of $clock_port"
set port [$block findBTerm $clock_port]
if {$port eq "NULL"} {
  fail "no port $clock_port"
}
set root_net [$port getNet]
if {$root_net eq "NULL"} {
  fail "port $clock_port drives no net"
}
set nets [dict create $root_net [dict create parent "" input "" output "" level 0 gates 0 inverted 0]]
set tree_cells {}
set sinks {}
set queue [list $root_net]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set here [dict get $nets $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set role [clock_role [$inst getMaster]]
    if {$role ni {buffer gate}} {
      lappend sinks [list $iterm $role $net]
      continue
    }
    set output "NULL"
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        set output $other
      }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      lappend sinks [list $iterm logic $net]
      continue
    }
    set child [$output getNet]
    if {[dict exists $nets $child]} continue
    set inverted [dict get $here inverted]
    if {[string match INV* [[$inst getMaster] getName]] || [string match CKINV* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set gates [dict get $here gates]
    if {$role eq "gate"} {
      incr gates
    }
    dict set nets $child [dict create parent $net input $iterm output $output \
      level [expr {[dict get $here level] + 1}] gates $gates inverted $inverted]
    lappend tree_cells $inst
    lappend queue $child
  }
}
puts "Tree cells [llength $tree_cells], clock nets [dict size $nets], sinks [llength $sinks]"

# Find the timing pin of a terminal
proc pin_of {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    fail "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# Read a pin's arrival on one edge, midway between early and late
proc arrival {pin edge {side mid}} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "[get_full_name $pin]: no $edge arrival ($value)"
    }
  }
  switch $side {
    early { return $early }
    late { return $late }
  }
  return [expr {($early + $late) / 2.0}]
}

# Give the edge at a pin on a net that leads to a rising sink
proc edge_at {net sink_net} {
  if {[dict get $::nets $net inverted] == [dict get $::nets $sink_net inverted]} {
    return rise
  }
  return fall
}

# Measure a net's length, routed where it has wires, else its bounding box
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [list [expr {double([$wire getLength]) / $::dbu}] routed]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] == 0} {
    return [list 0.0 hpwl]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [expr {double($span) / $::dbu}] hpwl]
}

# Find an instance's centre in um
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Measure every sink
set registers {}
set memories {}
set blocks {}
set others {}
foreach sink $sinks {
  lassign $sink iterm role net
  set pin [pin_of $iterm]
  set mid [arrival $pin rise]
  set entry [list $iterm $pin $net $mid]
  switch $role {
    register { lappend registers $entry }
    memory { lappend memories $entry }
    block { lappend blocks $entry }
    default { lappend others $entry }
  }
}
if {[llength $registers] == 0} {
  fail "no register on the tree of $clock_port"
}

# Sum up the registers' arrivals
proc summary {entries} {
  set values [lmap entry $entries {lindex $entry 3}]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {sqrt($square / $count)}]
}
lassign [summary $registers] count mean low high sigma
puts ""
puts [format "Registers (%s): %d, clock arrival mean %.1f ps, min %.1f, max %.1f, spread %.1f, std dev %.1f" \
  $run $count $mean $low $high [expr {$high - $low}] $sigma]

# Check against the mean that the port budgets count from
set budget_mean [mean_clock_arrival [get_clocks $clock_port]]
puts [format "Mean clock arrival by mean_clock_arrival: %.1f ps (%+.2f ps)" $budget_mean [expr {$budget_mean - $mean}]]
if {abs($budget_mean - $mean) > 0.5} {
  fail "the registers walked differ from those of mean_clock_arrival: mean $mean against $budget_mean"
}
if {[llength $memories] > 0} {
  lassign [summary $memories] memory_count memory_mean memory_low memory_high
  puts [format "Memory clock pins (%s): %d, clock arrival mean %.1f ps, min %.1f, max %.1f" \
    $run $memory_count $memory_mean $memory_low $memory_high]
  foreach entry [lsort -real -index 3 $memories] {
    lassign $entry iterm pin
    puts [format "  %-40s %7.1f ps (early %.1f, late %.1f)" [get_full_name $pin] [lindex $entry 3] \
      [arrival $pin rise early] [arrival $pin rise late]]
  }
}
if {[llength $others] > 0} {
  puts "Other loads on the tree: [llength $others]"
  foreach entry $others {
    puts "  [get_full_name [lindex $entry 1]]"
  }
}

# Cache the arrivals at every tree cell's pins
set cell_arrival {}
dict for {net info} $nets {
  if {[dict get $info output] eq ""} continue
  foreach iterm [list [dict get $info input] [dict get $info output]] {
    set pin [pin_of $iterm]
    foreach edge {rise fall} {
      dict set cell_arrival $iterm $edge [arrival $pin $edge]
    }
  }
}
set port_pin [get_ports $clock_port]
set port_arrival [dict create rise [arrival $port_pin rise] fall [arrival $port_pin fall]]

# List a sink's stages from the port, each cell with the wire in front of it
proc stages {iterm net sink_arrival} {
  set chain {}
  for {set at $net} {$at ne ""} {set at [dict get $::nets $at parent]} {
    set chain [linsert $chain 0 $at]
  }
  set rows {}
  set previous [dict get $::port_arrival [edge_at $::root_net $net]]
  foreach at $chain {
    set info [dict get $::nets $at]
    if {[dict get $info output] ne ""} {
      set input [dict get $info input]
      set output [dict get $info output]
      set in_time [dict get $::cell_arrival $input [edge_at [dict get $info parent] $net]]
      set out_time [dict get $::cell_arrival $output [edge_at $at $net]]
      lappend rows [list cell [$output getInst] [expr {$in_time - $previous}] [expr {$out_time - $in_time}] $out_time]
      set previous $out_time
    }
  }
  lappend rows [list sink $iterm [expr {$sink_arrival - $previous}] 0.0 $sink_arrival]
  return $rows
}

# Split each register's arrival into cells, clock gates and wires, level by level
set totals [dict create buffer 0.0 gate 0.0 wire 0.0]
set by_level {}
set level_through {}
set depths {}
set gated 0
foreach entry $registers {
  lassign $entry iterm pin net mid
  set rows [stages $iterm $net $mid]
  set index 0
  foreach row $rows {
    lassign $row kind object wire cell
    dict set totals wire [expr {[dict get $totals wire] + $wire}]
    dict set by_level $index wire [expr {([dict exists $by_level $index wire] ? [dict get $by_level $index wire] : 0.0) + $wire}]
    if {$kind eq "cell"} {
      set role [clock_role [$object getMaster]]
      dict set totals $role [expr {[dict get $totals $role] + $cell}]
      incr index
      dict set by_level $index cell [expr {([dict exists $by_level $index cell] ? [dict get $by_level $index cell] : 0.0) + $cell}]
      dict incr level_through $index
    }
  }
  set depth [dict get $nets $net level]
  set gates [dict get $nets $net gates]
  dict incr depths "[expr {$depth - $gates}] buffers, $gates gates"
  if {$gates > 0} {
    incr gated
  }
}
puts ""
puts [format "Mean arrival split (%s): buffers and inverters %.1f ps, clock gates %.1f ps, wires %.1f ps, total %.1f ps" \
  $run [expr {[dict get $totals buffer] / $count}] [expr {[dict get $totals gate] / $count}] \
  [expr {[dict get $totals wire] / $count}] \
  [expr {([dict get $totals buffer] + [dict get $totals gate] + [dict get $totals wire]) / $count}]]

# Report the tree level by level
set level_masters {}
set level_cells {}
foreach inst $tree_cells {
  set output_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  set depth [dict get $nets $output_net level]
  dict lappend level_masters $depth [[$inst getMaster] getName]
  dict incr level_cells $depth
}
puts ""
puts "Levels, with the mean over all registers of each cell's delay and of the wire after it (wire 0 is the port's), in ps:"
puts [format "%-6s %6s %10s %10s %10s  %s" level cells registers "cell mean" "wire mean" masters]
puts [format "%-6s %6s %10s %10s %10.1f" port - $count - [expr {[dict get $by_level 0 wire] / $count}]]
foreach index [lsort -integer [dict keys $by_level]] {
  if {$index == 0} continue
  set through [dict get $level_through $index]
  set masters {}
  foreach name [dict get $level_masters $index] {
    dict incr masters $name
  }
  set text [join [lmap {name number} [lsort -stride 2 -index 0 $masters] {string cat $number x $name}] {, }]
  set wire [expr {[dict exists $by_level $index wire] ? [dict get $by_level $index wire] : 0.0}]
  puts [format "%-6d %6d %10d %10.1f %10.1f  %s" $index [dict get $level_cells $index] $through \
    [expr {[dict get $by_level $index cell] / $count}] [expr {$wire / $count}] $text]
}

# Report the tree's shape
puts ""
puts "Depth of the registers (buffers and inverters, clock gates): [join [lmap {key number} [lsort -stride 2 $depths] {string cat $key ": " $number}] {; }]"
puts "Registers behind a clock gate: $gated"
set masters {}
set vts {}
foreach inst $tree_cells {
  set name [[$inst getMaster] getName]
  if {[clock_role [$inst getMaster]] ne "buffer"} continue
  dict incr masters $name
  dict incr vts [vt_of $name]
}
puts "Buffers and inverters by master: [join [lmap {name number} [lsort -stride 2 $masters] {string cat $name " " $number}] {, }]"
set area 0.0
foreach inst $tree_cells {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Tree cell area: %.1f um2 in %d cells" $area [llength $tree_cells]]
puts "Buffers and inverters by threshold: [join [lmap {name number} [lsort -stride 2 $vts] {string cat $name " " $number}] {, }]"

# Count the tree cells by name, digits left out
set named {}
foreach inst $tree_cells {
  regsub -all {[0-9]+} [$inst getName] "#" stem
  dict incr named $stem
}
puts "Tree cells by name: [join [lmap {name number} [lsort -stride 2 $named] {string cat $name " " $number}] {, }]"

# List the clock gates with their place in the tree
set gate_rows {}
foreach inst $tree_cells {
  if {[clock_role [$inst getMaster]] ne "gate"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  set below 0
  foreach entry $registers {
    set at [lindex $entry 2]
    while {$at ne "" && $at ne $net} {
      set at [dict get $nets $at parent]
    }
    if {$at eq $net} {
      incr below
    }
  }
  lassign [centre $inst] x y
  set input [dict get $nets $net input]
  lappend gate_rows [format "  %-36s %-18s level %d, at (%.1f, %.1f), CLK %.1f ps, GCLK %.1f ps, %d registers" \
    [$inst getName] [[$inst getMaster] getName] [dict get $nets $net level] $x $y \
    [dict get $cell_arrival $input rise] [dict get $cell_arrival $output rise] $below]
}
puts "Clock gates: [llength $gate_rows]"
foreach row [lrange $gate_rows 0 15] {
  puts $row
}
if {[llength $gate_rows] > 16} {
  puts "  and [expr {[llength $gate_rows] - 16}] more"
}

# Report the leaves and their fanout
set leaves {}
foreach sink $sinks {
  dict incr leaves [lindex $sink 2]
}
set fanouts [dict values $leaves]
set histogram {}
foreach fanout $fanouts {
  dict incr histogram [expr {$fanout / 8 * 8}]
}
puts [format "Leaf nets: %d, sinks a leaf min %d, mean %.1f, max %d" [llength $fanouts] \
  [tcl::mathfunc::min {*}$fanouts] [expr {double([tcl::mathop::+ {*}$fanouts]) / [llength $fanouts]}] \
  [tcl::mathfunc::max {*}$fanouts]]
puts "Leaf fanout by eights: [join [lmap {low number} [lsort -integer -stride 2 $histogram] {string cat $low "-" [expr {$low + 7}] ": " $number}] {, }]"

# Report the root and the wire of the whole tree
lassign [net_length $root_net] length kind
set box [$port getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
puts [format "Root net %s: %.1f um (%s), %d loads, port at (%.1f, %.1f)" [$root_net getName] $length $kind \
  [llength [$root_net getITerms]] $port_x $port_y]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  lassign [centre $inst] x y
  puts [format "  root cell %s %s at (%.1f, %.1f), %.1f um from the port" [$inst getName] [[$inst getMaster] getName] \
    $x $y [expr {abs($x - $port_x) + abs($y - $port_y)}]]
}
set total 0.0
set top_rows {}
dict for {net info} $nets {
  lassign [net_length $net] length kind
  set total [expr {$total + $length}]
  if {[dict get $info level] <= 2} {
    lappend top_rows [format "  level %d net %-22s %7.1f um (%s), %d loads" [dict get $info level] [$net getName] \
      $length $kind [expr {[llength [$net getITerms]] - ([dict get $info level] > 0)}]]
  }
}
foreach row $top_rows {
  puts $row
}
puts [format "Clock wire in all: %.0f um (%s) on %d nets" $total $kind [dict size $nets]]

# Report where the registers stand
set xs {}
set ys {}
foreach entry $registers {
  lassign [centre [[lindex $entry 0] getInst]] x y
  lappend xs $x
  lappend ys $y
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set reach 0.0
foreach x $xs y $ys {
  set reach [expr {$reach + abs($x - $port_x) + abs($y - $port_y)}]
}
puts [format "Registers span x %.1f to %.1f, y %.1f to %.1f um, centre (%.1f, %.1f), mean distance from the port %.1f um" \
  [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
  $centre_x $centre_y [expr {$reach / [llength $xs]}]]

# Print a sink's stages from the port
proc print_trace {title entry} {
  lassign $entry iterm pin net mid
  lassign [centre [$iterm getInst]] x y
  puts ""
  puts [format "%s: %s at (%.1f, %.1f), %.1f ps (early %.1f, late %.1f)" $title [get_full_name $pin] $x $y $mid \
    [arrival $pin rise early] [arrival $pin rise late]]
  puts [format "  %-9s %-40s %-24s %-5s %8s %8s %9s" stage name master Vt adds "at pin" "wire um"]
  puts [format "  %-9s %-40s %-24s %-5s %8s %8.1f %9s" port $::clock_port - - - [dict get $::port_arrival rise] -]
  set chain {}
  for {set at $net} {$at ne ""} {set at [dict get $::nets $at parent]} {
    set chain [linsert $chain 0 $at]
  }
  set rows [stages $iterm $net $mid]
  foreach row $rows at $chain {
    lassign $row kind object wire cell time
    lassign [net_length $at] length how
    set wire_at [expr {$time - $cell}]
    set loads [llength [lmap item [$at getITerms] {expr {[$item isInputSignal] ? 1 : [continue]}}]]
    puts [format "  %-9s %-40s %-24s %-5s %8.1f %8.1f %9s" wire [$at getName] "$loads loads" - \
      $wire $wire_at [format %.1f $length]]
    if {$kind eq "cell"} {
      set master [[$object getMaster] getName]
      set stage [expr {[clock_role [$object getMaster]] eq "gate" ? "gate" : "buffer"}]
      if {[string match INV* $master]} {
        set stage inverter
      }
      puts [format "  %-9s %-40s %-24s %-5s %8.1f %8.1f %9s" $stage [$object getName] $master [vt_of $master] $cell $time -]
    } else {
      puts [format "  %-9s %-40s %-24s %-5s %8s %8.1f %9s" leaf [[$object getInst] getName] \
        [[[$object getInst] getMaster] getName] [vt_of [[[$object getInst] getMaster] getName]] - $time -]
    }
  }
}

# Trace the earliest register, the one nearest the mean and the latest
set ordered [lsort -real -index 3 $registers]
set nearest [lindex [lsort -real -index 0 [lmap entry $registers {list [expr {abs([lindex $entry 3] - $mean)}] $entry}]] 0 1]
print_trace "Earliest register ($run)" [lindex $ordered 0]
print_trace "Register nearest the mean ($run)" $nearest
print_trace "Latest register ($run)" [lindex $ordered end]
if {[llength $memories] > 0} {
  print_trace "Latest memory clock pin ($run)" [lindex [lsort -real -index 3 $memories] end]
}

# Read a clock tree arc of a block's timing view at a slew
proc view_arc {master type slew} {
  foreach library $::libraries {
    if {[string match *.gz $library]} continue
    set channel [open $library]
    set text [read $channel]
    close $channel
    if {![regexp -indices "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text cell]} continue
    if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
      fail "$library: no time unit"
    }
    if {![regexp -indices -start [lindex $cell 1] "timing_type\\s*:\\s*$type\\s*;" $text arc]} {
      fail "$library: no $type arc in $master"
    }
    if {![regexp -start [lindex $arc 1] {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $text -> template values]} {
      fail "$library: $type arc of $master unreadable"
    }
    set values [split [string map {" " ""} $values] ,]
    set index {}
    if {$template ne "scalar"} {
      set pattern [string cat {lu_table_template\s*\(\s*} $template {\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"}]
      if {![regexp $pattern $text -> index]} {
        fail "$library: template $template unreadable"
      }
      set index [split [string map {" " ""} $index] ,]
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    if {[llength $values] == 1} {
      return [expr {$scale * [lindex $values 0]}]
    }
    set i 0
    while {$i < [llength $index] - 2 && $slew > [lindex $index $i+1]} {
      incr i
    }
    lassign [lrange $index $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    return [expr {$scale * ($y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0))}]
  }
  fail "no timing view holds $master"
}

# Split the arrival at each block's registers into the tree to its pin and its view
if {[llength $blocks] > 0} {
  puts ""
  puts "Blocks on the tree ($run):"
  puts [format "  %-14s %8s %8s %8s %7s %9s %9s %9s %9s" instance early mid late slew "view min" "view max" \
    "pin+min" "pin+max"]
  foreach entry [lsort -index 0 [lmap entry $blocks {list [get_full_name [lindex $entry 1]] $entry}]] {
    lassign [lindex $entry 1] iterm pin net mid
    set master [[[$iterm getInst] getMaster] getName]
    set early [arrival $pin rise early]
    set late [arrival $pin rise late]
    set view_min [view_arc $master min_clock_tree_path [get_property $pin slew_min_rise]]
    set view_max [view_arc $master max_clock_tree_path [get_property $pin slew_max_rise]]
    puts [format "  %-14s %8.1f %8.1f %8.1f %7.1f %9.1f %9.1f %9.1f %9.1f" [get_full_name $pin] $early $mid $late \
      [get_property $pin slew_max_rise] $view_min $view_max [expr {$early + $view_min}] [expr {$late + $view_max}]]
  }
  foreach entry [lsort -index 0 [lmap entry $blocks {list [get_full_name [lindex $entry 1]] $entry}]] {
    print_trace "Block clock pin ($run)" [lindex $entry 1]
  }
}

# Write every sink for a later comparison
if {[info exists ::env(CLOCK_DUMP)] && $::env(CLOCK_DUMP) ne ""} {
  set channel [open $::env(CLOCK_DUMP) w]
  foreach {role entries} [list register $registers memory $memories block $blocks] {
    foreach entry $entries {
      lassign $entry iterm pin net mid
      lassign [centre [$iterm getInst]] x y
      set driver [dict get $nets $net output]
      set leaf [expr {$driver eq "" ? "-" : [[$driver getInst] getName]}]
      puts $channel [join [list $role [get_full_name $pin] [format %.2f $x] [format %.2f $y] [format %.2f $mid] \
        [dict get $nets $net level] [dict get $nets $net gates] $leaf] \t]
    }
  }
  close $channel
  puts "Sinks written to $::env(CLOCK_DUMP)"
}

# Compare the registers with an earlier census by name
if {[info exists ::env(CLOCK_COMPARE)] && $::env(CLOCK_COMPARE) ne ""} {
  set earlier {}
  set channel [open $::env(CLOCK_COMPARE)]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 8} {
      fail "unreadable line in $::env(CLOCK_COMPARE): $line"
    }
    lassign $fields role name x y mid
    if {$role eq "register"} {
      dict set earlier $name [list $x $y $mid]
    }
  }
  close $channel
  set common 0
  set shift 0.0
  set moved 0.0
  set units {}
  foreach entry $registers {
    lassign $entry iterm pin net mid
    set name [get_full_name $pin]
    if {![dict exists $earlier $name]} continue
    lassign [dict get $earlier $name] x0 y0 mid0
    lassign [centre [$iterm getInst]] x y
    incr common
    set shift [expr {$shift + $mid - $mid0}]
    set moved [expr {$moved + abs($x - $x0) + abs($y - $y0)}]
    set unit [lindex [split $name ./] 0]
    regsub {\[.*$} $unit "" unit
    dict lappend units $unit [expr {$mid - $mid0}]
  }
  if {$common == 0} {
    fail "no register in common with $::env(CLOCK_COMPARE)"
  }
  puts ""
  puts [format "Against %s: %d of %d registers in common, mean arrival %+.1f ps against it, moved %.1f um on average" \
    $::env(CLOCK_COMPARE) $common $count [expr {$shift / $common}] [expr {$moved / $common}]]
  foreach unit [lsort [dict keys $units]] {
    set values [dict get $units $unit]
    if {[llength $values] < 20} continue
    puts [format "  %-24s %5d registers, %+6.1f ps" $unit [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

puts ""
puts [format "Clock census of %s, run %s: mean register arrival %.1f ps over %d registers" $level $run $mean $count]
