# SLICE ROW
# The eight slices stand in one row along the north core edge in ring order,
# west to east. Plain channels between them are 10 um, and the stem between
# slices 3 and 4 is 20 um wide for the arrival and SACK links. Every slice is
# R0, so each ring hop crosses one channel straight.
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [to_um [$core xMin]]
set core_right [to_um [$core xMax]]
set core_top [to_um [$core yMax]]
set channel 10.0
set stem 20.0

set slices [instances_of_master rob_slice]
if {[llength $slices] != 8} {
  utl::error FLW 903 "expected 8 rob_slice instances, found [llength $slices]"
}
set slice_width [master_width rob_slice]
set slice_height [master_height rob_slice]
set row_width [expr {8 * $slice_width + 6 * $channel + $stem}]
set x [expr {($core_left + $core_right - $row_width) / 2}]
set y [expr {$core_top - $slice_height}]
foreach slice $slices index {0 1 2 3 4 5 6 7} {
  place_on_grid $slice $x $y R0
  set x [expr {$x + $slice_width + ($index == 3 ? $stem : $channel)}]
}

# HALOS
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach slice $slices {
  set_halo $slice $halo_x $halo_y
}
