source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival at the registers, which only
# the built tree gives, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# SCAN SEGMENTS BY LEAF
set ::scan_by_leaf 1
source $::env(FLOW_SCRIPTS)/top_scan_stitch.tcl

estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/top_clock_trunk.tcl

# CLOCK BALANCE
# A slice register sees the clock at the slice pin plus the slice's own
# tree, whose midpoint between the shortest and the longest branch is taken
# from its Liberty view at each corner.
proc slice_tree {lib_file pin} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  set values {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    regexp -start $at {values\("([-0-9.]+)"\)} $text -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

proc write_balance {file_name} {
  set libs {}
  foreach corner {slow fast} variable {SLOW_LIB_FILES FAST_LIB_FILES} {
    foreach lib $::env($variable) {
      if {[string match *rob_slice_* $lib]} {
        dict set libs $corner $lib
      }
    }
  }
  set report [open $file_name w]
  foreach clock {clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set line "$clock top registers, mean arrival:"
    dict for {corner value} $means {
      append line [format " %s %.1f ps" $corner [expr {$value * 1e12}]]
    }
    puts $report $line
    foreach slice [instances_of_master rob_slice] {
      set pin [sta::find_pin [$slice getName]/$clock]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set line "  [$slice getName]/$clock pin, and slice registers against the top's mean:"
      dict for {corner value} [dict get $arrival $clock] {
        set tree [slice_tree [dict get $libs $corner] $clock]
        set offset [expr {$value * 1e12 + $tree - [dict get $means $corner] * 1e12}]
        append line [format " %s %.1f, %+.1f ps" $corner [expr {$value * 1e12}] $offset]
      }
      puts $report $line
    }
  }
  close $report
}
write_balance $::env(REPORTS_DIR)/clock_balance.rpt

# DESIGN AND TIMING REPAIR
# The ring clock taps stay as built, so the eight ring_clk pins keep equal
# delays behind them. The chains were stitched again above, so their new
# shift nets are buffered before timing repair.
foreach slice [instances_of_master rob_slice] {
  set_dont_touch [get_cells [$slice getName]_ring_clk_tap*]
  set_dont_touch [get_nets [$slice getName]_ring_clk*]
}
repair_design_helper
repair_timing_helper
source $::env(FLOW_SCRIPTS)/top_legalise.tcl
detailed_placement
check_placement -verbose
global_connect
