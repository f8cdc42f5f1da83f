# REV B SLICE CLOCK TAP COLUMNS
# Rev B's u_slice0 tap lies under the slice, so the M7 column that
# top_clock_taps.tcl finds from it runs over the slice, and the stack down
# to the pin's row lands on the slice's M4 to M6 (run 50: two M6 shorts
# against the slice and a VDD strap, which the detailed router kept from
# pass 32 to its last, 63). Before the detailed route the tap nets' guides
# are drawn again with every slice kept out of the column as well as the
# M7 straps. Rev A's columns clear the slices as drawn (runs 46 and 53).
set helper_file [open $::env(FLOW_SCRIPTS)/route_eco.tcl]
set helper_text [read $helper_file]
close $helper_file
set command ""
foreach line [split $helper_text \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^proc\s+(driver_iterm|iterm_xy)\s} $command]} {
      uplevel #0 $command
    }
    set command ""
  }
}
if {[info procs driver_iterm] eq "" || [info procs iterm_xy] eq ""} {
  utl::error FLW 968 "Rev B tap columns: route_eco.tcl has no procedure driver_iterm or iterm_xy."
}
source $::env(FLOW_SCRIPTS)/top_clock_taps.tcl

rename m7_straps m7_straps_only
proc m7_straps {block m7} {
  set boxes [m7_straps_only $block $m7]
  foreach slice [instances_of_master rob_slice] {
    set box [$slice getBBox]
    lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  return $boxes
}
lift_slice_clock_nets

# SETUP
# On the same routes, the last setup misses are mended by VT swaps
# (top_setup_vt_b.tcl).
source $::env(FLOW_SCRIPTS)/top_setup_vt_b.tcl
