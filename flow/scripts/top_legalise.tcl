# CELLS OVER THE SLICES
# Repair buffers on the long nets to the slices' side pins are put on the
# straight line between the pins, over a slice or in a channel, further from
# any row than the detailed placer searches. Each such cell is moved straight
# down into the spine first.
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [ord::get_db_block]
set keepouts {}
foreach slice [instances_of_master rob_slice] {
  set box [$slice getBBox]
  set halo [$slice getHalo]
  lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spine_top [lindex [vertical_extent [instances_of_master rob_slice]] 0]
set floor_y [expr {[to_dbu $spine_top] - [to_dbu 3.0]}]

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      $inst setLocation [$box xMin] $floor_y
      incr moved
      break
    }
  }
}
utl::info FLW 961 "Moved $moved cells from over the slices and channels into the spine."
