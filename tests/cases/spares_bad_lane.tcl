# Bad spares of the placed lane
read_db $::env(SPARES_BAD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Row halo of the lane's memories, MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y
set halo [expr {round(1.08 * $dbu)}]

# Gather the spares by group, logic cells apart
set groups [dict create]
set logic {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]{2})_[a-z0-9]+_(.+)$} [$inst getName] -> number role]} continue
  dict lappend groups $number $inst
  if {![regexp {^(tiehi|tielo|h?flop)} $role]} {
    lappend logic [$inst getName]
  }
}
if {![llength $logic]} {
  error "no spare logic cells in $::env(SPARES_BAD_DB)"
}

# Leave the first input of the first logic spare open
# Do-not-touch cells and nets refuse the change, so their locks are lifted around it.
set inst [$block findInst [lindex [lsort $logic] 0]]
set pin ""
foreach iterm [$inst getITerms] {
  if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_locked [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $net_locked
    $inst setDoNotTouch 1
    break
  }
}
if {$pin eq ""} {
  error "[$inst getName] has no connected input"
}
puts "Opened [$inst getName]/$pin, which was on [$net getName]"

# Find the group nearest a memory's halo and the shortest move that puts it 0.5 um in
proc group_box {members} {
  set boxes [lmap inst $members {$inst getBBox}]
  list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
}
set depth [expr {round(0.5 * $dbu)}]
set best ""
dict for {number members} $groups {
  lassign [group_box $members] x1 y1 x2 y2
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set hx1 [expr {[$box xMin] - $halo}]
    set hy1 [expr {[$box yMin] - $halo}]
    set hx2 [expr {[$box xMax] + $halo}]
    set hy2 [expr {[$box yMax] + $halo}]
    set moves {}
    if {$y1 < $hy2 && $y2 > $hy1} {
      lappend moves [list [expr {$hx1 + $depth - $x2}] 0] [list [expr {$hx2 - $depth - $x1}] 0]
    }
    if {$x1 < $hx2 && $x2 > $hx1} {
      lappend moves [list 0 [expr {$hy1 + $depth - $y2}]] [list 0 [expr {$hy2 - $depth - $y1}]]
    }
    foreach move $moves {
      set length [expr {abs([lindex $move 0]) + abs([lindex $move 1])}]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $number [$macro getName] {*}$move]
      }
    }
  }
}
if {$best eq ""} {
  error "no spare group lies beside a memory"
}

# Move the group, keeping each cell's placement status
lassign $best length number macro dx dy
foreach inst [dict get $groups $number] {
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus $status
}
puts [format "Moved group %s by %.3f %.3f um into the halo of %s" $number \
  [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] $macro]

write_db $::env(SPARES_BAD_OUT)
puts "Wrote $::env(SPARES_BAD_OUT)"
