# TOP PINS
# Arrival and SACK enter on the north edge at the stem, release and AXI leave
# on the south edge near the centre, clk and rst_n at the south centre. The
# ring and scan pins stay at the west end, beside the spine.
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [to_um [$die xMax]]
set centre [expr {$die_width / 2}]
set slices [instances_of_master rob_slice]
set stem_left [to_um [[[lindex $slices 3] getBBox] xMax]]
set stem_right [to_um [[[lindex $slices 4] getBBox] xMin]]
lassign [vertical_extent $slices] slice_bottom slice_top

# NORTH
set_io_pin_constraint -region "top:$stem_left-$stem_right" -pin_names [ports_matching {arr_* sack_*}]

# SOUTH
set_io_pin_constraint -region "bottom:[expr {$centre - 1.5}]-[expr {$centre + 1.5}]" \
  -pin_names [ports_matching {clk rst_n}]
set_io_pin_constraint -region "bottom:[expr {$centre - 150}]-[expr {$centre + 150}]" \
  -pin_names [ports_matching {rel_* axi_*}]

# WEST
set_io_pin_constraint -region "left:1-[expr {$slice_bottom - 1}]" \
  -pin_names [ports_matching {ring_* scan_* test_mode}]
