# SLICE PINS
# Data ports and their credits leave on the south edge between the bank
# stacks, clk and rst_n at its centre. The ring enters on the west and leaves
# on the east through the band between the bank stacks and the context tables,
# so it hops straight across the channel to the neighbour. Scan and test
# controls stay on the west with the ring clock.
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [to_um [$die xMax]]
set banks [instances_of_master fakeram_256x64]
set contexts [instances_of_master fakeregfile_128x64]
set bank_width [master_width fakeram_256x64]
lassign [vertical_extent $banks] bank_bottom bank_top
lassign [vertical_extent $contexts] context_bottom context_top
set centre [expr {$die_width / 2}]

# SOUTH
set data_low [expr {$bank_width + 4}]
set data_high [expr {$die_width - $bank_width - 4}]
set_io_pin_constraint -region "bottom:[expr {$centre - 1.5}]-[expr {$centre + 1.5}]" \
  -pin_names [ports_matching {clk rst_n}]
set_io_pin_constraint -region "bottom:$data_low-$data_high" \
  -pin_names [ports_matching {arr_* rel_* spill_* sack_*}]

# WEST AND EAST
set ring_low [expr {$bank_top + 0.5}]
set ring_high [expr {$context_bottom - 0.5}]
set_io_pin_constraint -region "left:$ring_low-$ring_high" \
  -pin_names [ports_matching {ring_in_* ring_clk ring_rst_n scan_* test_mode}]
set_io_pin_constraint -region "right:$ring_low-$ring_high" \
  -pin_names [ports_matching {ring_out_*}]
