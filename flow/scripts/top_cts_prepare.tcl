# RING CLOCK TAPS
# Each slice takes ring_clk on its west edge, in the middle of a channel,
# where the tree builder would put its leaf buffers over the slices and off
# the rows. Each slice pin gets a tap buffer in the spine under its channel,
# all eight with the same wire up to the pin. One driver at the middle of
# the spine feeds the eight taps, so the builder gives them a tree of their
# own, balanced across the strip for the slice-to-slice ring hops. Neither
# is a tree buffer, so the builder takes the driver's input as a sink of the
# ring_clk tree.
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [ord::get_db_block]
set slices [instances_of_master rob_slice]
lassign [vertical_extent $slices] spine_top slice_top
set core [$block getCoreArea]
set core_left [to_um [$core xMin]]
set taps {}
foreach slice $slices {
  set name [$slice getName]
  set x [expr {max($core_left + 1.0, [to_um [[$slice getBBox] xMin]] - 5.0)}]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $name/ring_clk] \
    -location [list $x [expr {$spine_top - 3.0}]] -buffer_name ${name}_ring_clk_tap \
    -net_name ${name}_ring_clk
  lappend taps [get_pins -of_objects [get_cells ${name}_ring_clk_tap*] -filter "direction == input"]
}
set middle [expr {([to_um [$core xMin]] + [to_um [$core xMax]]) / 2}]
insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $taps \
  -location [list $middle [expr {$spine_top - 3.0}]] -buffer_name ring_clk_slices \
  -net_name ring_clk_slices

# SLICE CLOCK PINS
# On one net with the top's registers, the builder puts the eight slices and
# the entry clock gates on its macro tree and delays the free registers by
# about 300 ps behind them, which breaks hold on the scan hops between them.
# The slices' clk pins are therefore taken off the net here and fed after the
# tree from a trunk of their own (top_clock_trunk.tcl).
set ::slice_clock_pins {}
foreach slice $slices {
  set iterm [$slice findITerm clk]
  lappend ::slice_clock_pins [$slice getName]
  $iterm disconnect
}
utl::info FLW 970 "Took [llength $::slice_clock_pins] slice clock pins off the clk net."

# TOP TREE GROUPS
# The top's clk sinks are split into a west, a centre and an east group by
# position, each on a root buffer of its own, so that the builder makes three
# trees. After the tree the west and east roots are fed from the slice
# trunk's half branches and the centre root from the trunk's root, so that a
# path between a slice and the top logic below it shares the trunk down to
# its half.
set clock_net [[$block findBTerm clk] getNet]
set stem_x [expr {([[[lindex $slices 3] getBBox] xMax] + [[[lindex $slices 4] getBBox] xMin]) / 2}]
set centre_reach [to_dbu 100]
set ::top_groups {}
foreach group {west centre east} {
  dict set ::top_groups $group {}
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set x [lindex [$inst getLocation] 0]
  if {abs($x - $stem_x) < $centre_reach} {
    set group centre
  } elseif {$x < $stem_x} {
    set group west
  } else {
    set group east
  }
  dict lappend ::top_groups $group $iterm
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::top_group_roots {}
dict for {group iterms} $::top_groups {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set root [odb::dbInst_create $block $master clk_top_${group}_root]
  $root setLocation $x [expr {3 * $row_height}]
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_top_${group}_out]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$root findITerm A] connect $clock_net
  dict set ::top_group_roots $group [$root getName]
  utl::info FLW 975 "clk group $group: [llength $iterms] sinks on [$root getName] at x [to_um $x] um."
}
global_connect
