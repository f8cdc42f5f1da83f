if {![file exists $::env(CHECK_DB)]} {
  puts "FAIL database $::env(CHECK_DB) does not exist"
  exit 1
}
read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set changed 0

# FAULTS
switch $::env(BREAK) {
  vt {
    # Every other LVT cell that has an SLVT twin is turned SLVT.
    set turn 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} continue
      if {[string match TAPCELL* $name] || [incr turn] % 2} continue
      set master [$db findMaster $twin]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr changed
      }
    }
  }
  utilisation {
    # One in ten standard cells is removed.
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      if {[incr count] % 10 == 0} {
        odb::dbInst_destroy $inst
        incr changed
      }
    }
  }
  channels {
    # Slice 1 moves 2 um east, so the channel west of it widens to 12 um.
    set slice [$block findInst u_slice1]
    if {$slice ne "NULL"} {
      set location [$slice getLocation]
      set status [$slice getPlacementStatus]
      $slice setPlacementStatus PLACED
      $slice setLocation [expr {[lindex $location 0] + 2 * [$block getDbUnitsPerMicron]}] [lindex $location 1]
      $slice setPlacementStatus $status
      incr changed
    }
  }
  revisions {
    # The first descriptor bank moves 3 um east, and the first signal pin
    # moves one track along its edge.
    set dbu [$block getDbUnitsPerMicron]
    set banks {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend banks [$inst getName]
      }
    }
    if {[llength $banks] > 0} {
      set bank [$block findInst [lindex [lsort -dictionary $banks] 0]]
      lassign [$bank getLocation] x y
      set status [$bank getPlacementStatus]
      $bank setPlacementStatus PLACED
      $bank setLocation [expr {$x + 3 * $dbu}] $y
      $bank setPlacementStatus $status
      puts "moved macro [$bank getName] from ($x $y) to ([expr {$x + 3 * $dbu}] $y)"
      incr changed
    }

    set signals {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 1} {
        lappend signals [$bterm getName]
      }
    }
    if {[llength $signals] > 0} {
      set bterm [$block findBTerm [lindex [lsort -dictionary $signals] 0]]
      set pin [lindex [$bterm getBPins] 0]
      set box [lindex [$pin getBoxes] 0]
      set layer [$box getTechLayer]
      set pitch [$layer getPitch]
      set step [expr {[$layer getDirection] eq "VERTICAL" ? [list $pitch 0] : [list 0 $pitch]}]
      lassign $step dx dy
      set shape [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      set status [$pin getPlacementStatus]
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer {*}$shape
      $pin setPlacementStatus $status
      puts "shifted pin [$bterm getName] on [$layer getName] by one track ($dx $dy) to ($shape)"
      incr changed
    }
    if {$changed != 2} {
      puts "FAIL the revisions fault needs a fakeram_256x64 bank and a signal pin in $::env(CHECK_DB)"
      exit 1
    }
  }
  default {
    puts "FAIL unknown fault $::env(BREAK)"
    exit 1
  }
}

if {$changed == 0} {
  puts "FAIL the $::env(BREAK) fault changed nothing in $::env(CHECK_DB)"
  exit 1
}
write_db $::env(BROKEN_DB)
puts "broken copy ($::env(BREAK), $changed changes): $::env(BROKEN_DB)"
