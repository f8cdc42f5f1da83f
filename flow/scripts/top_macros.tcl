# SLICE ROW
# The eight slices stand in one row along the north core edge in ring order,
# west to east. Plain channels between them are 10 um, and the stem between
# slices 3 and 4 is 20 um wide for the arrival and SACK links. Every slice is
# R0, so each ring hop crosses one channel straight.
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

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

# The slice's pins sit on its own tracks (M5 on the bottom edge, M4 on the
# sides), so each slice origin must fall on the strip's M5 pitch in x and
# M4 pitch in y as well as on the site and row grid, or the router finds no
# access to them (DRT-0073). Slices therefore step by multiples of the
# common grid in x, which leaves the plain channels a little under 10 um and
# the stem a little over 20 um, and stand up to 0.81 um below the core edge.
set block_site [[lindex [$block getRows] 0] getSite]
set site_width [to_um [$block_site getWidth]]
set track_pitch [to_um [[[[ord::get_db] getTech] findLayer M5] getPitch]]
set grid [expr {$site_width * $track_pitch / [to_um [gcd [to_dbu $site_width] [to_dbu $track_pitch]]]}]
set channel_pitch [expr {floor(($slice_width + $channel) / $grid + 1e-6) * $grid}]
set stem_pitch [expr {ceil(($slice_width + $stem) / $grid - 1e-6) * $grid}]
set row_width [expr {6 * $channel_pitch + $stem_pitch + $slice_width}]
set x [expr {($core_left + $core_right - $row_width) / 2}]
set offset $core_left
while {[to_dbu $offset] % [to_dbu $track_pitch] != 0} {
  set offset [expr {$offset + $site_width}]
}
set x [expr {$offset + floor(($x - $offset) / $grid) * $grid}]
set core_bottom [to_um [$core yMin]]
set row_height [to_um [$block_site getHeight]]
set y [expr {$core_bottom + floor(($core_top - $slice_height - $core_bottom) / $row_height + 1e-6) * $row_height}]
while {[to_dbu $y] % [to_dbu [to_um [[[[ord::get_db] getTech] findLayer M4] getPitch]]] != 0} {
  set y [expr {$y - $row_height}]
}
foreach slice $slices index {0 1 2 3 4 5 6 7} {
  place_on_grid $slice $x $y R0
  set x [expr {$x + ($index == 3 ? $stem_pitch : $channel_pitch)}]
}

# HALOS
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach slice $slices {
  set_halo $slice $halo_x $halo_y
}

# CHANNELS
# The six plain channels carry only the ring and scan hops between
# neighbours. They get a placement blockage, and the rows across them are
# cut, so that no cell stands in them above the spine.
set core_top_dbu [$core yMax]
set channels {}
foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] index {0 1 2 3 4 5 6} {
  if {$index == 3} continue
  set x1 [[$left getBBox] xMax]
  set x2 [[$right getBBox] xMin]
  set y1 [expr {[[$left getBBox] yMin] - [to_dbu $halo_y]}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $core_top_dbu
  lappend channels [list $x1 $x2 $y1]
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $channels 0 2]} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set start [$box xMin]
  set pieces {}
  foreach channel $channels {
    lassign $channel x1 x2
    lappend pieces [list $start [expr {$start + (($x1 - $start) / $site_width) * $site_width}]]
    set start [expr {$start + (($x2 - $start + $site_width - 1) / $site_width) * $site_width}]
  }
  lappend pieces [list $start [$box xMax]]
  odb::dbRow_destroy $row
  set part 0
  foreach piece $pieces {
    lassign $piece from to
    set sites [expr {($to - $from) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$part $site $from $y $orient HORIZONTAL $sites $site_width
      incr part
    }
  }
}
