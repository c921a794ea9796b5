# Bad spares of the ECO's engine
read_db $::env(SPARES_BAD_DB)
set block [ord::get_db_block]

# Read the spares that the change took
set taken {}
set in [open $::env(SPARES_BAD_TAKEN)]
while {[gets $in line] >= 0} {
  if {[lindex $line 0] eq "pins"} {
    lappend taken [lindex $line 1]
  }
}
close $in

# Put the first input of the first taken logic spare back on its group's low tie net
set moved ""
foreach name [lsort $taken] {
  set inst [$block findInst $name]
  if {[string match SDF* [[$inst getMaster] getName]]} continue
  regexp {^spare_([0-9]+)_} $name -> number
  set tie [$block findNet "spare_${number}_low"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      set from [[$iterm getNet] getName]
      $tie setDoNotTouch 0
      $iterm disconnect
      $iterm connect $tie
      $tie setDoNotTouch 1
      set moved "$name/[[$iterm getMTerm] getName]"
      break
    }
  }
  break
}
if {$moved eq ""} {
  error "no taken logic spare in $::env(SPARES_BAD_TAKEN)"
}
puts "Put $moved on its group's low tie net, off $from"

# Let the first free NAND2 spare drive the net that the taken spare's input left, whose
# other loads it then reaches
set free ""
foreach inst [$block getInsts] {
  if {[string match spare_*_nand20 [$inst getName]] && [$inst getName] ni $taken} {
    set free $inst
    break
  }
}
if {$free eq ""} {
  error "no free NAND2 spare"
}
set net [$block findNet $from]
$free setDoNotTouch 0
[$free findITerm Y] connect $net
$free setDoNotTouch 1
puts "Connected [$free getName]/Y to $from, which has [llength [$net getITerms]] pins"

write_db $::env(SPARES_BAD_OUT)
puts "Wrote $::env(SPARES_BAD_OUT)"
