# Patched netlist with the start layout's scan flops and chains
# The synthesized netlist has plain flops and no chains. The layout's flop kinds and chain
# connections are put into it, so that the layout takes only the functional change.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(ECO_SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set db [ord::get_db]

# Net of a source in the scan map, made if its pin has none, through an inverter where the
# layout's path inverts
proc source_net {inverted kind args} {
  upvar #0 block block
  set net [plain_source_net $kind {*}$args]
  if {$inverted} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] "eco_scan_inverter_[incr ::made_nets]"]
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block "eco_scan_inverted_$::made_nets"]
    [$inverter findITerm Y] connect $net
  }
  return $net
}

proc plain_source_net {kind args} {
  upvar #0 block block
  if {$kind eq "port"} {
    set bterm [$block findBTerm [lindex $args 0]]
    if {$bterm eq "NULL"} {
      error "port [lindex $args 0] not found"
    }
    return [$bterm getNet]
  }
  lassign $args inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "source $inst_name not found in the patched netlist"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_scan_net_[incr ::made_nets]"]
    $iterm connect $net
  }
  return $net
}
set made_nets 0

# Read the map
set map {}
set in [open $::env(ECO_SCAN_MAP)]
while {[gets $in line] >= 0} {
  lappend map $line
}
close $in

# Flop of a layout name, found under the register's name with another cell tag
# Synthesis tags a register's name with the kind of flop it chose ($_DFF_P_, $_DFFE_PP_).
# A register whose enable the change removes gets another tag, and is given the layout's
# name, so that the layout keeps its flop.
proc layout_flop {name} {
  upvar #0 block block
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  set base [regsub {\$_[A-Z_]+_$} $name ""]
  foreach other [$block getInsts] {
    if {[regsub {\$_[A-Z_]+_$} [$other getName] ""] eq $base && [[$other getMaster] isSequential]} {
      puts "Register renamed to the layout's name: [$other getName] -> $name"
      $other rename $name
      return $other
    }
  }
  error "flop $name of the layout is not in the patched netlist"
}

# Make the layout's spare cells, with their tie nets and clocks
# Synthesis knows nothing of them, so without them the netlist update would take them out.
set spares 0
foreach entry $map {
  switch [lindex $entry 0] {
    spare {
      lassign $entry - name master_name ties
      set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
      foreach {pin net_name} $ties {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $net_name]
        }
        [$inst findITerm $pin] connect $net
      }
      incr spares
    }
    clock {
      lassign $entry - name inverted kind port
      if {$inverted || $kind ne "port"} {
        error "spare flop $name is not clocked from a clock port"
      }
      [[$block findInst $name] findITerm CLK] connect [[$block findBTerm $port] getNet]
    }
  }
}
puts "Spare cells made: $spares"

# Swap each flop for the layout's kind, keeping its name and nets
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set swapped 0
foreach entry $map {
  if {[lindex $entry 0] ne "flop"} {
    continue
  }
  lassign $entry - name master_name
  set inst [layout_flop $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set master [$db findMaster $master_name]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
  incr swapped
}
puts "Flops given the layout's kind: $swapped"

# Connect the chains as the layout has them
set chained 0
foreach entry $map {
  switch [lindex $entry 0] {
    flop {
      set iterm [[$block findInst [lindex $entry 1]] findITerm SI]
      set net [source_net {*}[lrange $entry 3 end]]
      $iterm connect $net
      incr chained
    }
    block {
      set iterm [[$block findInst [lindex $entry 1]] findITerm [lindex $entry 2]]
      set net [source_net {*}[lrange $entry 3 end]]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
        incr chained
      }
    }
    output {
      set bterm [$block findBTerm [lindex $entry 1]]
      set net [source_net {*}[lrange $entry 2 end]]
      set old [$bterm getNet]
      if {$old ne $net} {
        $bterm disconnect
        $bterm connect $net
        incr chained
        # Remove the tie cell that held the port low
        if {$old ne "NULL"} {
          foreach iterm [$old getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
              odb::dbInst_destroy [$iterm getInst]
            }
          }
          if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
          }
        }
      }
    }
  }
}
puts "Chain connections made: $chained"

# Report flops that the map did not name
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "Flop not in the layout: [$inst getName] ([$master getName])"
  }
}
write_db $::env(ECO_TARGET_DB)
