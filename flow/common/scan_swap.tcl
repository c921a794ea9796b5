# Scan flop swap

# Replace each flop by its scan twin, under the same name and connections. The scan
# enable comes from the port named by SCAN_ENABLE_PORT. Until the chains are stitched,
# each scan input reads the flop's own data net, so both mux inputs agree.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  error "scan enable port $::env(SCAN_ENABLE_PORT) not found"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

set swapped 0
set twins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge size vt]} {
    continue
  }

  # Note the connections of the plain flop
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  # Put the twin in its place
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $master"
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
  if {[dict exists $nets D]} {
    [$inst findITerm SI] connect [dict get $nets D]
  }
  dict incr twins [$twin getName]
  incr swapped
}

# Report the swap and any flop left without a twin
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "Flop without scan twin: [$inst getName] ([$master getName])"
    incr plain
  }
}
puts "Scan swap: $swapped flops, $plain left plain"
dict for {twin count} $twins {
  puts "  $twin: $count"
}
