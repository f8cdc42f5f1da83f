# SLICE CLOCK TRUNK
# The clk port feeds a root buffer at the foot of the stem and a binary tree
# along the spine: one branch to the middle of each half, one from there to
# the middle of each pair of slices, and a tap right below each slice's clk
# pin. Every slice then sees the same buffers and nearly the same wires, so
# the eight stay together at both corners. A slice register sees the trunk,
# its tap and the slice's own tree, and the top's registers see the tree that
# the builder made. Delay buffers ahead of the top's tree, or ahead of a tap,
# bring the slices' registers onto the mean of the top's registers.
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [ord::get_db_block]
set slices [instances_of_master rob_slice]
lassign [vertical_extent $slices] spine_top slice_top
set row_height [to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set tree_loads [$port_net getITerms]

# The output net takes a name of its own, since a netlist that names a
# cell and a net alike cannot be read back.
proc clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [to_dbu [expr {$x - [to_um [$cell getWidth]] / 2}]] [to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Puts a new buffer between the loads and the net that they are on.
proc insert_ahead {loads master name x y} {
  set feed [[lindex $loads 0] getNet]
  set inst [clock_buffer $name $master $x $y]
  set net [[$inst findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $feed
  return $inst
}

proc pin_center_x {iterm} {
  set box [$iterm getBBox]
  return [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# TRUNK
set port_x [to_um [expr {([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2}]]
set trunk_y [expr {$spine_top - 4 * $row_height}]
set tap_y [expr {$spine_top - 2 * $row_height}]

# Buffers from x_from to x_to along the trunk, one every segment; returns the
# net of the last one.
proc trunk_run {feed x_from x_to y segments name} {
  for {set index 1} {$index <= $segments} {incr index} {
    set x [expr {$x_from + ($x_to - $x_from) * $index / $segments}]
    set buffer [clock_buffer clk_trunk_${name}_$index BUFx12f_ASAP7_75t_L $x $y]
    [$buffer findITerm A] connect $feed
    set feed [[$buffer findITerm Y] getNet]
  }
  return $feed
}

set root [clock_buffer clk_trunk_root BUFx16f_ASAP7_75t_L $port_x [expr {2 * $row_height}]]
[$root findITerm A] connect $port_net
set root_net [[$root findITerm Y] getNet]
set pins {}
foreach slice $slices {
  lappend pins [list [pin_center_x [$slice findITerm clk]] $slice]
}
set pins [lsort -real -index 0 $pins]
set taps {}
foreach half {0 1} {
  set half_pins [lrange $pins [expr {4 * $half}] [expr {4 * $half + 3}]]
  set half_x [expr {([lindex $half_pins 0 0] + [lindex $half_pins 3 0]) / 2}]
  set half_net [trunk_run $root_net $port_x $half_x $trunk_y 3 half$half]
  foreach pair {0 1} {
    set pair_pins [lrange $half_pins [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set pair_x [expr {([lindex $pair_pins 0 0] + [lindex $pair_pins 1 0]) / 2}]
    set pair_net [trunk_run $half_net $half_x $pair_x $trunk_y 2 half${half}_pair$pair]
    foreach entry $pair_pins {
      lassign $entry x slice
      set name [$slice getName]
      set tap [clock_buffer ${name}_clk_tap BUFx8_ASAP7_75t_L $x $tap_y]
      [$tap findITerm A] connect $pair_net
      [$slice findITerm clk] connect [[$tap findITerm Y] getNet]
      dict set taps $name $tap
    }
  }
}

# BALANCE
# The slice's tree is taken as the midpoint between its shortest and longest
# branch in its Liberty view.
proc slice_tree_ps {corner pin} {
  if {[info exists ::slice_tree($corner,$pin)]} {
    return $::slice_tree($corner,$pin)
  }
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *rob_slice_* $lib]} {
      set handle [open $lib]
      set text [read $handle]
      close $handle
    }
  }
  set start [string first "pin(\"$pin\")" $text]
  set values {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    regexp -start $at {values\("([-0-9.]+)"\)} $text -> value
    lappend values $value
  }
  set ::slice_tree($corner,$pin) [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
  return $::slice_tree($corner,$pin)
}

# The arrival search has to be brought up to date after each edit.
proc pin_arrival_ps {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk $corner] * 1e12}]
}

proc top_mean_ps {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  return [expr {[dict get $means $corner] * 1e12}]
}

# Lateness of a slice's registers against the top's mean, in ps. The trunk's
# wires weigh more at the fast corner than the top's tree does, so a slice
# is balanced on the mean of its lateness at the two corners.
proc top_means_ps {} {
  return [dict create slow [top_mean_ps slow] fast [top_mean_ps fast]]
}

proc slice_offset_ps {name corner means} {
  return [expr {[pin_arrival_ps $name/clk $corner] + [slice_tree_ps $corner clk] - [dict get $means $corner]}]
}

proc slice_lateness_ps {name means} {
  return [expr {([slice_offset_ps $name slow $means] + [slice_offset_ps $name fast $means]) / 2}]
}

proc latest_slice_ps {slices} {
  set means [top_means_ps]
  return [tcl::mathfunc::max {*}[lmap slice $slices {slice_lateness_ps [$slice getName] $means}]]
}

estimate_parasitics -placement
set stage 0
set late [latest_slice_ps $slices]
set step 0
while {$late > 0 && $stage < 40} {
  set count 1
  if {$step > 0} {
    set count [expr {max(1, int(ceil($late / $step)))}]
  }
  set before $late
  for {set index 0} {$index < $count} {incr index} {
    set delay [insert_ahead $tree_loads BUFx4_ASAP7_75t_L clk_tree_delay_$stage $port_x [expr {3 * $row_height}]]
    set tree_loads [list [$delay findITerm A]]
    incr stage
  }
  estimate_parasitics -placement
  set late [latest_slice_ps $slices]
  set step [expr {($before - $late) / $count}]
  if {$step <= 0} {
    utl::error FLW 974 "A delay buffer ahead of the top's tree did not delay it."
  }
}
utl::info FLW 971 [format "Held the top's tree back by %d buffers, latest slice %+.1f ps." $stage $late]
set means [top_means_ps]

# Each slice's delay buffers are added in one go, from the delay that one
# buffer of the same kind gave ahead of the top's tree (about 10 ps when
# the top's tree needed none), since every step otherwise costs a whole
# arrival search.
if {$step <= 0} {
  set step 10.0
}
foreach slice $slices {
  set name [$slice getName]
  set x [pin_center_x [$slice findITerm clk]]
  set chain_input [[dict get $taps $name] findITerm A]
  set stage 0
  set offset [slice_lateness_ps $name $means]
  while {$offset < -$step / 2 && $stage < 40} {
    set count [expr {max(1, round(-$offset / $step))}]
    set before $offset
    for {set index 0} {$index < $count} {incr index} {
      set delay [insert_ahead [list $chain_input] BUFx4_ASAP7_75t_L ${name}_clk_delay_$stage $x [expr {$tap_y - $row_height}]]
      set chain_input [$delay findITerm A]
      incr stage
    }
    estimate_parasitics -placement
    set offset [slice_lateness_ps $name $means]
    if {$offset <= $before} {
      utl::error FLW 973 "A delay buffer ahead of $name/clk did not delay it."
    }
  }
  utl::info FLW 972 [format "%s: %d delay buffers, slice registers %+.1f ps slow, %+.1f ps fast against the top's mean." \
    $name $stage [slice_offset_ps $name slow $means] [slice_offset_ps $name fast $means]]
}

# The trunk stays as balanced through repair. Its cells get their supplies
# first, since global connection skips cells that are dont_touch, and the
# wires are estimated again after it, or repair stops on EST-0104.
global_connect
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]] || [string match clk_tree_delay_* [$inst getName]] ||
      [string match *_clk_tap [$inst getName]] || [string match *_clk_delay_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/Y]]
  }
}
estimate_parasitics -placement
