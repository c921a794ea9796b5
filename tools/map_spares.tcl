# Mapping of the netlist update's cells onto spare cells
# Sourced by flow/eco/eco.tcl after update_netlist, which brings the change in as new,
# unplaced cells. Each new cell hands its connections to the nearest free spare cell of
# the same function, or of a larger one with the extra inputs tied, and is removed, so that
# the layout keeps every cell and place of the start.
global block db dbu start spare_reach taken_before

# Function of a kind, from the kit's cell name
proc kind_function {master_name} {
  if {![regexp {^([A-Z]+[0-9]*?)(x[0-9p]+)?_ASAP7} $master_name -> function]} {
    error "kind $master_name has no function name"
  }
  if {[string match DFFHQN* $master_name] || [string match SDFH* $master_name]} {
    return FLOP
  }
  return [string trimright $function x]
}

# Spare functions that stand for each function, with their pin names and tied inputs
# A NAND3 with one input high is a NAND2, and a NOR3 with one input low is a NOR2.
set stand_ins {
  INV    {{INV {A A Y Y} {}} {NAND2 {A A Y Y} {B high}} {NOR2 {A A Y Y} {B low}}}
  BUF    {{BUF {A A Y Y} {}}}
  NAND2  {{NAND2 {A A B B Y Y} {}} {NAND3 {A A B B Y Y} {C high}}}
  NOR2   {{NOR2 {A A B B Y Y} {}} {NOR3 {A A B B Y Y} {C low}}}
  NAND3  {{NAND3 {A A B B C C Y Y} {}}}
  NOR3   {{NOR3 {A A B B C C Y Y} {}}}
  AOI22  {{AOI22 {A1 A1 A2 A2 B1 B1 B2 B2 Y Y} {}}}
  OAI22  {{OAI22 {A1 A1 A2 A2 B1 B1 B2 B2 Y Y} {}}}
  AO32   {{AO32 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 Y Y} {}}}
  OA332  {{OA332 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 Y Y} {}}}
  FLOP   {{FLOP {D D QN QN} {}}}
}

# Centre of an instance
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Free spare cells by function, with their group
# A spare is free when every input sits on its group's tie nets and no output drives a
# net, or, for a flop, when its data input is tied. Spares listed as taken before are not.
set free [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_[0-9]+_[a-z]+)_([a-z]+)[0-9]*$} $name -> group role] || $role in {tiehi tielo}} {
    continue
  }
  dict lappend groups $group $inst
  if {[dict exists $taken_before $name]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && $role ni {flop hflop} && $net ne "NULL"} {
      set tied 0
    }
    if {[$iterm isInputSignal] && ($role ni {flop hflop} || $pin eq "D")} {
      if {$net eq "NULL" || ![regexp {^spare_[0-9]+_(high|low)$} [$net getName]]} {
        set tied 0
      }
    }
  }
  if {$tied} {
    dict lappend free [kind_function [[$inst getMaster] getName]] $inst
  }
}
dict for {function insts} $free {
  puts "Free spares: [llength $insts] $function"
}

# Tie net of a spare's group
proc tie_net {inst level} {
  upvar #0 block block
  regexp {^spare_([0-9]+)_} [$inst getName] -> index
  set net [$block findNet "spare_${index}_$level"]
  if {$net eq "NULL"} {
    error "no tie net spare_${index}_$level for [$inst getName]"
  }
  return $net
}

# Clock port behind a clock pin's net, through the tree's buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# New cells of the netlist update
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts "Cells of the change to map: [llength $new_cells]"

# Places of the logic that a new cell joins: the driver of each input and the readers of
# its output, supply and clock nets aside
# Start cells give their place, and new cells once they are mapped give their spare's.
proc joined_places {inst mapped} {
  upvar #0 start start
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} {
        continue
      }
      if {[dict exists $start [$cell getName]]} {
        lappend places [centre $cell]
      } elseif {[dict exists $mapped [$cell getName]]} {
        lappend places [centre [dict get $mapped [$cell getName]]]
      }
    }
  }
  return $places
}

# Best free stand-in for a cell: a spare within reach, in each axis, of a cell that it
# joins, with the least wire to all of them; a larger function only where none of the
# same is within reach. The spare that the cell holds now, if any, competes too.
proc best_spare {inst places held} {
  upvar #0 stand_ins stand_ins free free spare_reach spare_reach
  set function [kind_function [[$inst getMaster] getName]]
  if {![dict exists $stand_ins $function]} {
    error "MAP FAIL: no spare function stands for [$inst getName] ([[$inst getMaster] getName])"
  }
  set best ""
  foreach option [dict get $stand_ins $function] {
    lassign $option spare_function pins ties
    set candidates [expr {[dict exists $free $spare_function] ? [dict get $free $spare_function] : {}}]
    if {$held ne "" && [lindex $held 1] eq $spare_function} {
      set candidates [linsert $candidates 0 [lindex $held 0]]
    }
    foreach spare $candidates {
      lassign [centre $spare] sx sy
      set within 0
      set distance 0
      foreach place $places {
        lassign $place px py
        if {abs($px - $sx) <= $spare_reach && abs($py - $sy) <= $spare_reach} {
          set within 1
        }
        incr distance [expr {abs($px - $sx) + abs($py - $sy)}]
      }
      if {$within && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $spare $spare_function $pins $ties]
      }
    }
    if {$best ne ""} {
      break
    }
  }
  return $best
}

# Choose a spare for one cell at a time, the one that joins the most placed logic first
set mapped [dict create]
set choice [dict create]
set left $new_cells
while {[llength $left]} {
  set inst ""
  set places {}
  foreach candidate $left {
    set here [joined_places $candidate $mapped]
    if {[llength $here] > [llength $places]} {
      set inst $candidate
      set places $here
    }
  }
  if {$inst eq ""} {
    error "MAP FAIL: [llength $left] cells join no placed logic: [lmap cell $left {$cell getName}]"
  }
  set left [lsearch -all -inline -not -exact $left $inst]
  set best [best_spare $inst $places ""]
  if {$best eq ""} {
    set xs [lmap place $places {expr {double([lindex $place 0]) / $dbu}}]
    set ys [lmap place $places {expr {double([lindex $place 1]) / $dbu}}]
    error [format "MAP FAIL: no free spare of kind %s within %.0f um of the logic that %s joins (x %.1f to %.1f, y %.1f to %.1f um)" \
      [kind_function [[$inst getMaster] getName]] [expr {double($spare_reach) / $dbu}] [$inst getName] \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
  lassign $best distance spare spare_function
  dict set free $spare_function [lsearch -all -inline -not -exact [dict get $free $spare_function] $spare]
  dict set mapped [$inst getName] $spare
  dict set choice [$inst getName] [list $inst {*}$best]
}

# Improve the choices, now that every cell of the change has a place: move a cell to a
# free spare of the same function where that shortens its wires, until none moves
for {set pass 1} {$pass <= 8} {incr pass} {
  set moves 0
  foreach inst $new_cells {
    lassign [dict get $choice [$inst getName]] - distance spare spare_function pins ties
    set places [joined_places $inst $mapped]
    set best [best_spare $inst $places [list $spare $spare_function]]
    if {$best eq "" || [lindex $best 1] eq $spare || [lindex $best 2] ne $spare_function} {
      continue
    }
    set other [lindex $best 1]
    dict set free $spare_function [concat [lsearch -all -inline -not -exact [dict get $free $spare_function] $other] [list $spare]]
    dict set mapped [$inst getName] $other
    dict set choice [$inst getName] [list $inst {*}$best]
    incr moves
  }
  puts "Mapping pass $pass: $moves cells moved to a nearer spare"
  if {$moves == 0} {
    break
  }
}

# Connect the chosen spares
set table {}
foreach inst $new_cells {
  lassign [dict get $choice [$inst getName]] - distance spare spare_function pins ties
  set function [kind_function [[$inst getMaster] getName]]

  # Free the spare and its group's tie nets from do-not-touch, so its pins can move
  $spare setDoNotTouch 0
  foreach level {high low} {
    [tie_net $spare $level] setDoNotTouch 0
  }

  # Move the new cell's connections onto the spare, and tie its extra inputs
  if {$spare_function eq "FLOP"} {
    set from [clock_port [[$inst findITerm CLK] getNet]]
    set to [clock_port [[$spare findITerm CLK] getNet]]
    if {$from eq "" || $from ne $to} {
      error "MAP FAIL: [$inst getName] is clocked from '$from', spare [$spare getName] from '$to'"
    }
    set data [[$inst findITerm D] getNet]
    [$inst findITerm D] disconnect
    [$spare findITerm D] disconnect
    [$spare findITerm D] connect $data
    # Readers move to the spare's output net, which goes on to the next scan input
    set readers [[$inst findITerm QN] getNet]
    set output [[$spare findITerm QN] getNet]
    [$inst findITerm QN] disconnect
    foreach iterm [$readers getITerms] {
      $iterm disconnect
      $iterm connect $output
    }
    odb::dbNet_destroy $readers
    [$inst findITerm CLK] disconnect
  } else {
    foreach {from to} $pins {
      set net [[$inst findITerm $from] getNet]
      [$inst findITerm $from] disconnect
      [$spare findITerm $to] disconnect
      if {$net ne "NULL"} {
        [$spare findITerm $to] connect $net
      }
    }
    foreach {pin level} $ties {
      [$spare findITerm $pin] disconnect
      [$spare findITerm $pin] connect [tie_net $spare $level]
    }
  }
  foreach level {high low} {
    [tie_net $spare $level] setDoNotTouch 1
  }

  regexp {^(spare_[0-9]+_[a-z]+)_} [$spare getName] -> group
  lassign [centre $spare] sx sy
  lappend table [list [$spare getName] $group [[$spare getMaster] getName] \
    [expr {$spare_function eq $function ? $function : "$function as $spare_function"}] \
    [format %.3f [expr {double($sx) / $dbu}]] [format %.3f [expr {double($sy) / $dbu}]] \
    [$inst getName] [[$inst getMaster] getName]]
  puts [format "Mapped %s (%s) onto %s, %.1f um of wire to the logic it joins" \
    [$inst getName] [[$inst getMaster] getName] [$spare getName] [expr {double($distance) / $dbu}]]
}

# Remove the new cells, whose connections the spares now hold
foreach inst $new_cells {
  odb::dbInst_destroy $inst
}
puts "Spares taken: [llength $table]"
