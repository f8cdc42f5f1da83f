source $::env(FLOW_SCRIPTS)/floorplan_util.tcl
set block [ord::get_db_block]

# MACRO CLOCK PINS
# Each macro clock pin gets a leaf of its own: a copy of the leaf buffer
# nearest to it, placed at the pin. Joined to a register leaf, an SRAM pin
# stretched that leaf by up to 30 um and its clock slew at the flops passed
# 150 ps.
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [$iterm isInputSignal] &&
                [[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [$master getName]]}]
}

proc leaf_drivers {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    set has_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[is_register_clock $iterm]} {
        set has_register 1
      } else {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$has_register && $driver ne ""} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set macro_leaf 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [pin_center $iterm] x y
  set best ""
  set best_distance 0
  foreach leaf [leaf_drivers [$block findNet $net_name]] {
    lassign $leaf net driver
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf on $net_name for $inst_name/$pin_name"
  }
  # The copy is fed one level above that leaf. Fed beside it, the SRAMs were
  # clocked 20 to 45 ps after their registers, and their 50 ps hold time took
  # chains of hold buffers on the write data, while their input setup paths
  # kept more than 90 ps at SS.
  set feed [[$best findITerm A] getNet]
  set feed_driver [$feed getFirstOutput]
  if {$feed_driver ne "NULL" && [string match BUF* [[[$feed_driver getInst] getMaster] getName]]} {
    set feed [[[$feed_driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_$macro_leaf"]
  set leaf_net [odb::dbNet_create $block "clknet_macro_$macro_leaf"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  set macro_box [[$block findInst $inst_name] getBBox]
  if {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {$x + [to_dbu 2.5]}]
  } else {
    set buffer_x [expr {$x - [to_dbu 2.5] - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $buffer_x [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts "Leaf clknet_macro_$macro_leaf for $inst_name/$pin_name, near [$best getName] at [to_um $best_distance] um, fed from [$feed getName]"
  incr macro_leaf
}
global_connect

# SCAN CHAINS BY LEAF
if {[env_var_equals SCAN_BY_LEAF 1]} {
  set ::scan_by_leaf 1
  source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
}

# SCAN PORT BUFFERS
# The chains reach their ports only now, after the flow buffered the ports,
# so each scan port gets its buffer here, placed at the pin.
proc buffer_port {block name index} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "scan_port_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_port_net_$index"]
  $bterm disconnect
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

if {[env_var_equals SCAN_PORT_BUFFERS 1]} {
  set index 0
  foreach port {scan_in scan_out} {
    for {set chain 0} {$chain < 5} {incr chain} {
      buffer_port $block "$port\[$chain\]" $index
      incr index
    }
  }
  global_connect
}

# TIMING REPAIR
# Port budgets count from the mean clock arrival at the registers, which only
# the built tree gives, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
