# Lane supply pins
# The cell rails end on the die edge, where the grid also gives them pin shapes on M1
# and M2. Rebuild each supply pin from its M5 shapes, so the lane's supply pins are its
# M5 straps alone.
foreach name {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if {![llength $straps]} {
    error "no M5 strap for $name"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach strap $straps {
    odb::dbBox_create $bpin {*}$strap
  }
  $bpin setPlacementStatus FIRM
  puts "$name pin: [llength $straps] M5 straps"
}
