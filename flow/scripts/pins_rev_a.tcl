# REV A PINS
# Both revisions keep the pins of rev A's signed-off layout: every signal pin
# is placed where that database has it, with its layer and size, and fixed, so
# the pin placer that runs after this hook has nothing left to place. The list is
# generated from rev A's final database (make flow-rev-a-pins). No pin region
# is set, since a region over fixed pins leaves the placer no slot.
set pin_list $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/pins_rev_a.tcl
if {![file exists $pin_list]} {
  utl::error FLW 990 "Rev A's pin list $pin_list is missing."
}
source $pin_list
set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ne "FIRM"} {
    puts "Pin [$bterm getName] is not in rev A's pin list."
    incr unplaced
  }
}
if {$unplaced} {
  utl::error FLW 991 "$unplaced pins are not in rev A's pin list."
}
utl::info FLW 992 "Rev A's pins placed from [file tail $pin_list]."
