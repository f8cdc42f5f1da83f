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
