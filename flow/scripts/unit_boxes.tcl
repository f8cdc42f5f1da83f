set database $::env(UNIT_DB)
if { ![file exists $database] } {
  error "unit_boxes: no database $database"
}
read_db $database
set block [ord::get_db_block]

# UNITS FROM NAMES
# The flattened netlist keeps the instance path in register names
# (u_arrival.arr_ready$_SDFF_PN0_), so a unit is the part before the first dot.
# Synthesis names its other cells _NNN_, and cells that the flow inserted
# (ties, repair and clock buffers) carry neither form.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isFiller] || [$master isEndCap] } {
    continue
  }
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    error "unit_boxes: [$inst getName] is not placed"
  }
  set name [$inst getName]
  lappend cells $inst
  if { [regexp {^([A-Za-z_][A-Za-z0-9_]*)\.} $name -> unit] } {
    set unit_of($inst) $unit
    set source($inst) name
  } elseif { [regexp {^_[0-9]+_$} $name] } {
    set source($inst) net
  } else {
    set source($inst) flow
  }
}
if { [array size unit_of] == 0 } {
  error "unit_boxes: no standard cell in $database carries a unit name"
}

# UNITS FROM CONNECTIONS
# A cell without a unit name takes the unit that most of its neighbours on
# signal nets already have, round by round until nothing changes. Nets with
# more than 16 pins (clocks, resets, scan enables) are left out because they
# join every unit. Ties go to the first unit in name order, so the result is
# repeatable. Cells that the flow inserted take part only as links between
# synthesis cells and are drawn without a unit.
set max_pins 16
foreach inst $cells {
  if { $source($inst) eq "name" } {
    continue
  }
  set neighbours($inst) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $max_pins } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst ne $inst && [info exists source($other_inst)] } {
        lappend neighbours($inst) $other_inst
      }
    }
  }
}

set open [array names neighbours]
set rounds 0
while { 1 } {
  set found {}
  foreach inst $open {
    set votes [dict create]
    foreach other $neighbours($inst) {
      if { [info exists unit_of($other)] } {
        dict incr votes $unit_of($other)
      }
    }
    if { [dict size $votes] > 0 } {
      lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]] 0]
    }
  }
  if { [llength $found] == 0 } {
    break
  }
  incr rounds
  foreach {inst unit} $found {
    set unit_of($inst) $unit
  }
  set still_open {}
  foreach inst $open {
    if { ![info exists unit_of($inst)] } {
      lappend still_open $inst
    }
  }
  set open $still_open
}

# DUMP
set out [open $::env(UNIT_BOXES) w]
set die [$block getDieArea]
puts $out "dbu [$block getDefUnits]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $out "block [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
set count [dict create]
foreach inst $cells {
  set unit none
  if { $source($inst) ne "flow" && [info exists unit_of($inst)] } {
    set unit $unit_of($inst)
  }
  set box [$inst getBBox]
  puts $out "cell [$inst getName] $unit $source($inst) [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  dict incr count "$unit $source($inst)"
}
close $out

# SUMMARY
puts "unit_boxes: [llength $cells] cells in $::env(UNIT_BOXES), units spread by connection in $rounds rounds"
foreach key [lsort [dict keys $count]] {
  puts [format "  %-20s %-5s %6d" {*}$key [dict get $count $key]]
}
