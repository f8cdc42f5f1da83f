# EAST BAND (rev B's top, after the global placement)
# In rev B the east release and spill buffers and the SACK merge's east half
# share the spine under slices 5 and 6. The global placer packs them into the
# upper two thirds of the spine there, next to the slices' release, spill and
# SACK pins, at the placement density (0.65), and leaves the band along the
# south edge below almost empty; the hold and slice-input buffers of the later
# stages then bring that upper band to 74 to 84% of its area, where the
# detailed router's markers stayed (run records Rev B top, Detailed route
# again, run 39, and Cell area in the east strip, runs 43 and 35).
#
# After the flow's global placement, the cells of the east window are spread
# over the spine's height column by column: in each column (strip_width wide)
# the cells keep their order from south to north and are moved so that the
# column's cell area is spread evenly from the core's lower edge to the
# slices' halos. The cells nearest the slices' pins stay nearest them. The
# spreading is full between x0 and x1 and falls off linearly to none over the
# margin on each side, so that no cell outside the window moves. The
# legaliser then places the cells on rows.
#
# Two other forms were run first (run 47): a partial placement blockage
# before the whole global placement spread the east as intended but moved the
# west strip as well (929 nets across x = 368 um against 864), and the global
# route did not converge in that gcell column; the placer again with the rest
# of the top held diverged (GPL-0305).
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set band_x0 695.0                       ;# um, west of the x 700 to 760 bins
set band_x1 895.0                       ;# um, east of the x 840 to 890 bins
set band_margin 45.0                    ;# um over which the spreading falls off
set strip_width 5.0                     ;# um, width of a column

set block [ord::get_db_block]
set slices [instances_of_master rob_slice]
if {[llength $slices] != 8} {
  utl::error FLW 913 "Expected eight slices for the east band, found [llength $slices]."
}
set halo_bottom {}
foreach slice $slices {
  lappend halo_bottom [to_um [expr {[[$slice getBBox] yMin] - [[$slice getHalo] yMin]}]]
}
set top [tcl::mathfunc::min {*}$halo_bottom]
set bottom [to_um [[$block getCoreArea] yMin]]
if {!($bottom < $top)} {
  utl::error FLW 915 "East band: the slices' halos ($top um) are not above the core's lower edge ($bottom um)."
}

# Cells by column, with their weight.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set box [$inst getBBox]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$x <= $band_x0 - $band_margin || $x >= $band_x1 + $band_margin} continue
  set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y >= $top} continue
  set column [expr {int(floor(($x - ($band_x0 - $band_margin)) / $strip_width))}]
  dict lappend columns $column [list $inst $y [expr {double([$box getDX]) * [$box getDY]}]]
}

set moved 0
set shift_sum 0.0
dict for {column cells} $columns {
  set x [expr {$band_x0 - $band_margin + ($column + 0.5) * $strip_width}]
  if {$x < $band_x0} {
    set weight [expr {max(0.0, ($x - ($band_x0 - $band_margin)) / $band_margin)}]
  } elseif {$x > $band_x1} {
    set weight [expr {max(0.0, (($band_x1 + $band_margin) - $x) / $band_margin)}]
  } else {
    set weight 1.0
  }
  set total 0.0
  foreach cell $cells { set total [expr {$total + [lindex $cell 2]}] }
  set below 0.0
  foreach cell [lsort -real -index 1 $cells] {
    lassign $cell inst y area
    set target [expr {$bottom + ($below + $area / 2) / $total * ($top - $bottom)}]
    set below [expr {$below + $area}]
    set shift [expr {$weight * ($target - $y)}]
    set box [$inst getBBox]
    $inst setLocation [$box xMin] [expr {[$box yMin] + [to_dbu $shift]}]
    set shift_sum [expr {$shift_sum + abs($shift)}]
    incr moved
  }
}
utl::info FLW 914 [format "East band: %d cells of x %.1f to %.1f um spread from %.2f to %.2f um in %.1f um columns, mean move %.2f um." \
  $moved [expr {$band_x0 - $band_margin}] [expr {$band_x1 + $band_margin}] $bottom $top $strip_width \
  [expr {$moved ? $shift_sum / $moved : 0.0}]]
source $::env(FLOW_SCRIPTS)/top_scan_stitch.tcl
