# REV B SETUP BY CELL VT
# Run 59's ECO rounds left three endpoints of the SACK merge's west half
# (g_sack.g_half[0].out_data) under zero at SS on the global routes (-12.6
# ps). Each round's setup repair read them above its target, and the next
# session, on the routes drawn again after the repair, read them 34 ps lower:
# the pick logic between the west buffers and the half's register at the
# centre lies along 300 um of the strip, and its nets came back longer from
# the incremental global router. Here, on the routes that the detailed router
# will follow, the cells of the paths under the target are turned from LVT to
# SLVT. A VT swap keeps each cell's footprint and pins, so no cell moves and
# every guide stays valid. The target is the ECO rounds' own on the global
# routes (route_eco.tcl).
set vt_setup_target 25.0

source $::env(SET_RC_TCL)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set setup_before [worst_slack -corner slow -max]
set hold_before [worst_slack -corner fast -min]
set endpoints [llength [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $vt_setup_target]]
utl::info FLW 916 "Setup by VT: [format %.1f $setup_before] ps at SS, $endpoints endpoints under [format %.1f $vt_setup_target] ps, hold [format %.1f $hold_before] ps at FF."

if {$endpoints > 0} {
  repair_timing -setup -setup_margin $vt_setup_target -sequence vt_swap -verbose
}

set setup_after [worst_slack -corner slow -max]
set hold_after [worst_slack -corner fast -min]
utl::info FLW 917 "Setup by VT after the swaps: [format %.1f $setup_after] ps at SS, hold [format %.1f $hold_after] ps at FF."
if {$setup_after < 0.0} {
  utl::error FLW 918 "Setup by VT: [format %.1f $setup_after] ps left at SS on the global routes."
}
