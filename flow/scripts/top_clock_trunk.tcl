# SLICE CLOCK TRUNK
# The clk port feeds a root buffer at the foot of the stem and a binary tree
# along the spine: one branch to the middle of each half, one from there to
# the middle of each pair of slices, and a tap right below each slice's clk
# pin. Every slice then sees the same buffers and nearly the same wires, so
# the eight stay together at both corners. A slice register sees the trunk,
# its tap and the slice's own tree. The top's registers hang in three groups
# (top_cts_prepare.tcl): the west and east groups on the half branches, so
# that a path between a slice and the top logic below it shares the trunk
# down to its half, and the centre group on the trunk's root. Delay buffers
# ahead of each group root and each tap bring all of them together.
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [ord::get_db_block]
set slices [instances_of_master rob_slice]
lassign [vertical_extent $slices] spine_top slice_top
set row_height [to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]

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
set half_nets {}
foreach half {0 1} {
  set half_pins [lrange $pins [expr {4 * $half}] [expr {4 * $half + 3}]]
  set half_x [expr {([lindex $half_pins 0 0] + [lindex $half_pins 3 0]) / 2}]
  set half_net [trunk_run $root_net $port_x $half_x $trunk_y 3 half$half]
  dict set half_nets $half $half_net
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

# ARRIVALS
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

# TOP GROUPS ON THE TRUNK
# The builder's buffers on the port net, ahead of the three group roots, are
# taken out, and each root is fed from its point of the trunk.
proc remove_dangling {block} {
  set removed 1
  set count 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || ![string match clkbuf_* [$inst getName]]} continue
      set net [$output getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
      incr count
    }
  }
  return $count
}
set feeds [dict create west [dict get $half_nets 0] centre $root_net east [dict get $half_nets 1]]
dict for {group root_name} $::top_group_roots {
  set root [$block findInst $root_name]
  set input [$root findITerm A]
  $input disconnect
  $input connect [dict get $feeds $group]
}
utl::info FLW 976 "Removed [remove_dangling $block] builder buffers ahead of the group roots."

# Registers below each group root, through buffers and clock gates.
proc group_registers {block root_name} {
  set found {}
  set nets [list [[[$block findInst $root_name] findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}
set group_members {}
dict for {group root_name} $::top_group_roots {
  dict set group_members $group [group_registers $block $root_name]
}

proc group_means_ps {group_members} {
  lassign [::clock_arrival::measure clk] name pins means
  set sums {}
  dict for {pin corners} $pins {
    dict for {group members} $group_members {
      if {[dict exists $members [sta::get_full_name [$pin instance]]]} {
        dict for {corner value} $corners {
          dict lappend sums $group,$corner $value
        }
      }
    }
  }
  set result {}
  dict for {key values} $sums {
    dict set result $key [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
  }
  return [list $result [dict map {corner value} $means {expr {$value * 1e12}}]]
}

proc slice_arrival_ps {name corner} {
  return [expr {[pin_arrival_ps $name/clk $corner] + [slice_tree_ps $corner clk]}]
}

proc entity_arrivals {slices group_members} {
  lassign [group_means_ps $group_members] groups means
  set result {}
  dict for {group members} $group_members {
    dict set result $group [expr {([dict get $groups $group,slow] + [dict get $groups $group,fast]) / 2}]
  }
  foreach slice $slices {
    set name [$slice getName]
    dict set result $name [expr {([slice_arrival_ps $name slow] + [slice_arrival_ps $name fast]) / 2}]
  }
  return $result
}

# BALANCE
# Every group and every slice is brought up to the latest of them, on the
# mean of its arrivals at the two corners, by delay buffers ahead of its
# group root or its tap.
estimate_parasitics -placement
set arrivals [entity_arrivals $slices $group_members]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set inputs {}
dict for {group root_name} $::top_group_roots {
  set root [$block findInst $root_name]
  dict set inputs $group [list [$root findITerm A] [to_um [lindex [$root getLocation] 0]] [expr {2 * $row_height}]]
}
foreach slice $slices {
  set name [$slice getName]
  dict set inputs $name [list [[dict get $taps $name] findITerm A] [pin_center_x [$slice findITerm clk]] [expr {$tap_y - $row_height}]]
}
set step 25.0
set target_fixed $target
for {set round 0} {$round < 6} {incr round} {
  set added 0
  set gained 0.0
  dict for {entity entry} $inputs {
    lassign $entry input x y
    set late [expr {$target_fixed - [dict get $arrivals $entity]}]
    set count [expr {$round == 0 ? int($late / $step) : int(round($late / $step))}]
    for {set index 0} {$index < $count} {incr index} {
      set delay [insert_ahead [list $input] BUFx4_ASAP7_75t_L ${entity}_clk_hold_${round}_$index $x $y]
      set input [$delay findITerm A]
      incr added
    }
    dict set inputs $entity [list $input $x $y]
  }
  if {$added == 0} break
  estimate_parasitics -placement
  set before $arrivals
  set arrivals [entity_arrivals $slices $group_members]
  dict for {entity value} $arrivals {
    set gained [expr {$gained + $value - [dict get $before $entity]}]
  }
  set step [expr {max(5.0, $gained / $added)}]
  utl::info FLW 977 [format "Balance round %d: %d delay buffers of %.1f ps, spread %.1f ps." $round $added $step \
    [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]]
}
lassign [group_means_ps $group_members] groups means
dict for {entity value} $arrivals {
  utl::info FLW 978 [format "%s: %.1f ps (mean of corners); top mean slow %.1f, fast %.1f" $entity $value [dict get $means slow] [dict get $means fast]]
}

# The trunk stays as balanced through repair. Its cells get their supplies
# first, since global connection skips cells that are dont_touch, and the
# wires are estimated again after it, or repair stops on EST-0104.
global_connect
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]] || [string match clk_tree_delay_* [$inst getName]] ||
      [string match clk_top_*_root [$inst getName]] || [string match *_clk_hold_* [$inst getName]] ||
      [string match *_clk_tap [$inst getName]] || [string match *_clk_delay_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/Y]]
  }
}
estimate_parasitics -placement
