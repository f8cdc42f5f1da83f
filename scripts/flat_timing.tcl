# Runs in sta, one mode and corner a session. The make target names every
# input in the environment (FLAT_*).
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set libraries $::env(FLAT_LIBS)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc $::env(FLAT_SDC)
set report_file $::env(FLAT_REPORT)

# INPUTS
if {![llength $libraries]} {
  error "flat_timing: no Liberty files for corner $corner"
}
foreach file [list {*}$libraries $slice_netlist $top_netlist $slice_spef $top_spef $sdc] {
  if {![file isfile $file]} {
    error "flat_timing: missing input $file"
  }
}

# LIBRARIES AND NETLISTS
foreach library $libraries {
  read_liberty $library
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design rob_top

# Slice instances
# Clock taps and port buffers of the top also carry slice names, so the
# slices are the hierarchical cells of the slice's module.
set slices {}
foreach inst [get_cells u_slice*] {
  if {[get_property $inst ref_name] eq "rob_slice"} {
    lappend slices [get_full_name $inst]
  }
}
set slices [lsort $slices]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}} {
  error "flat_timing: expected slices u_slice0 to u_slice7, found $slices"
}
foreach slice $slices {
  set inst [get_cells $slice]
  if {[get_property $inst ref_name] ne "rob_slice" || ![get_property $inst is_hierarchical]} {
    error "flat_timing: $slice is not linked to the slice netlist"
  }
}

# Taps and fill have no Liberty view and become black boxes, which is
# harmless only while they connect to nothing.
set black_boxes 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $inst]]} {
    error "flat_timing: [get_full_name $inst] ([get_property $inst ref_name]) has pins but no Liberty view"
  }
  incr black_boxes
}

# PARASITICS
# Each file is read once, the top's first. A slice's port nets then join the
# top's nets across the slice pins, while a second read of the top would cut
# them apart again and a second read of a slice would count its wires twice.
read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival of the built trees, here
# over every register of the strip.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The SRAM views are typical only, so their delays take 10% each way, as in
# the slice's own constraints.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# ANNOTATION
# Every driver's parasitics must reach every one of its loads, across the
# slice pins too. Drivers without a load (unused SRAM outputs) have no wire.
proc side {name} {
  if {[regexp {^(u_slice[0-7])/} $name -> slice]} {
    return $slice
  }
  return top
}

proc has_load {pin} {
  set pins [$pin connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && ([$other is_leaf] || [$other is_top_level_port]) && [$other is_load]} {
      set found 1
    }
  }
  $pins finish
  return $found
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set gaps {}
set unloaded 0
set section ""
set driver ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
  if {[string trim $line] eq ""} continue
  set name [string trim $line]
  if {$section eq "unannotated"} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "flat_timing: unannotated driver $name is not in the netlist"
    }
    if {[has_load $pin]} {
      dict lappend gaps [side $name] $name
    } else {
      incr unloaded
    }
  } elseif {$section eq "partially unannotated"} {
    if {![string match "  *" $line]} {
      set driver $name
    } else {
      dict lappend gaps [side $driver] "$driver to $name"
    }
  } else {
    error "flat_timing: unexpected line in the annotation report: $line"
  }
}
if {$section eq ""} {
  error "flat_timing: no annotation summary from report_parasitic_annotation"
}

# SLACK
set failures {}
dict for {where names} $gaps {
  lappend failures "$where: [llength $names] nets without parasitics, first [lindex $names 0]"
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]

# Endpoints inside the slices
set slice_endpoints 0
set slice_setup 1e30
set slice_hold 1e30
foreach pin [sta::endpoints] {
  if {[side [get_full_name $pin]] eq "top"} continue
  incr slice_endpoints
  set slice_setup [expr {min($slice_setup, [get_property $pin slack_max])}]
  set slice_hold [expr {min($slice_hold, [get_property $pin slack_min])}]
}
if {!$slice_endpoints} {
  lappend failures "no timing endpoint inside a slice"
}

# Paths through a slice pin, clocks left out
set boundary {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_name $pin] ni {clk ring_clk}} {
      lappend boundary $pin
    }
  }
}
# Path ends last only until the next search, so each slack is read at once.
set crossing {}
foreach delay {max min} {
  set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1 \
              -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "flat_timing: no timed path crosses a slice pin"
  }
  dict set crossing $delay [get_property [lindex $ends 0] slack]
}

# REPORT
set line [format "FLAT %s %s setup_wns_ps=%.1f hold_wns_ps=%.1f paths_in_slices=%d slice_setup_ps=%.1f slice_hold_ps=%.1f cross_setup_ps=%.1f cross_hold_ps=%.1f" \
  $mode $corner $setup $hold $slice_endpoints $slice_setup $slice_hold [dict get $crossing max] [dict get $crossing min]]
foreach {name value} [list setup $setup hold $hold] {
  if {$value < 0} {
    lappend failures "negative $name slack of [format %.1f $value] ps"
  }
}

proc heading {file text} {
  set channel [open $file a]
  puts $channel "\n$text"
  close $channel
}

set report [open $report_file w]
puts $report $line
puts $report "black boxes without pins (taps, fill): $black_boxes"
puts $report "drivers without a load or parasitics: $unloaded"
close $report
report_tns -digits 1 >> $report_file
heading $report_file "WORST ENDPOINTS"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report_file
heading $report_file "WORST PATHS THROUGH A SLICE PIN"
report_checks -through $boundary -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {capacitance slew fanout} -digits 1 >> $report_file
report_checks -through $boundary -path_delay min -group_path_count 3 -endpoint_path_count 1 \
  -fields {capacitance slew fanout} -digits 1 >> $report_file
heading $report_file "WORST PATHS"
report_checks -path_delay max -fields {capacitance slew fanout} -digits 1 >> $report_file
report_checks -path_delay min -fields {capacitance slew fanout} -digits 1 >> $report_file

puts $line
foreach failure $failures {
  puts "FAIL $mode $corner $failure"
}
if {[llength $failures]} {
  exit 1
}
