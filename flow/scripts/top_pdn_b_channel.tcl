# REV B CHANNEL STRAP
# Rev B keeps rev A's supply pins (specification, Revisions). Rev A's grid
# generator, with the strip's M5 straps in pairs every 5.4 um, joined the
# channel between u_slice2 and u_slice3 by one more VSS strap on M7 (x 395.84
# to 396.384 um, from the strip's top VSS strap on M6 at y 22.509 um to the
# core's top edge) over a VSS strap on M5 and stubs on M6. With rev B's
# alternating M5 straps the generator joins that channel through VDD
# instead, and rev B's VSS pin lacked the M7 strap (the top floorplan
# comparison of runs 58 and 59). The strap is drawn here on rev B's grid, as
# wide as rev A's and as a shape of the VSS pin, and dropped onto the strip's top VSS strap on M6 by the
# grid's own M6 to M7 via; the other stubs of rev A serve only rev A's M5
# strap there. Then the slice centre and edge straps are drawn as in rev A
# (top_pdn_centre.tcl).
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set vss [$block findNet VSS]
set strap_left [to_dbu 395.84]
set strap_right [to_dbu 396.384]
set strap_bottom [to_dbu 22.509]
# The strap ends where the grid's other M7 straps end.
set strap_top 0
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m7} {
      set strap_top [expr {max($strap_top, [$box yMax])}]
    }
  }
}

# The strip's top VSS strap on M6 under the strap's foot.
set foot ""
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m6} continue
    if {[$box xMin] <= $strap_left && [$box xMax] >= $strap_right && [$box yMin] == $strap_bottom} {
      set foot $box
    }
  }
}
if {$foot eq ""} {
  utl::error FLW 879 "Rev B channel strap: no VSS strap on M6 at y [to_um $strap_bottom] um under x [to_um $strap_left] um."
}
foreach net [list [$block findNet VDD] $vss] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      if {[$box xMin] < $strap_right + [to_dbu 0.128] && [$box xMax] > $strap_left - [to_dbu 0.128] &&
          [$box yMax] > $strap_bottom && [$box yMin] < $strap_top} {
        utl::error FLW 880 "Rev B channel strap: an M7 strap of [$net getName] lies within 0.128 um of it."
      }
    }
  }
}
set via ""
foreach candidate [$block getVias] {
  if {[string match via6_7_544_288_* [$candidate getName]]} {
    set via $candidate
    break
  }
}
if {$via eq ""} {
  utl::error FLW 881 "Rev B channel strap: no M6 to M7 via of the strip grid to reuse."
}
set swire [lindex [$vss getSWires] 0]
odb::dbSBox_create $swire $m7 $strap_left $strap_bottom $strap_right $strap_top STRIPE
# The grid's M7 straps are the top's supply pins (top_pdn.tcl), so the strap
# is a shape of the VSS pin as well, placed as the grid's own pin shapes.
set bterms [$vss getBTerms]
if {[llength $bterms] != 1} {
  utl::error FLW 884 "Rev B channel strap: VSS has [llength $bterms] pins, one expected."
}
set bterm [lindex $bterms 0]
set status [[lindex [$bterm getBPins] 0] getPlacementStatus]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $m7 $strap_left $strap_bottom $strap_right $strap_top
$bpin setPlacementStatus $status
odb::dbSBox_create $swire $via [expr {($strap_left + $strap_right) / 2}] \
  [expr {([$foot yMin] + [$foot yMax]) / 2}] STRIPE
utl::info FLW 882 "Rev B channel strap: VSS on M7 at x [to_um $strap_left] to [to_um $strap_right] um, y\
  [to_um $strap_bottom] to [to_um $strap_top] um."

source $::env(FLOW_SCRIPTS)/top_pdn_centre.tcl
