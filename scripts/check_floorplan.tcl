# Runs in the flow's environment of the level, which gives MACRO_PLACE_HALO
# and MAX_ROUTING_LAYER. CHECK_DB names the database.
set level $::env(DESIGN_NAME)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set notes {}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# TARGETS
# Sides of each port group; centre means within 5 um of the edge's middle.
set limits {
  rob_slice {utilisation {49.0 53.0} top_layer M6 chains 5 sides {
    {clk bottom centre} {rst_n bottom centre}
    {arr_* bottom} {rel_* bottom} {spill_* bottom} {sack_* bottom}
    {ring_in_* left} {ring_clk left} {ring_rst_n left} {scan_* left} {test_mode left}
    {ring_out_* right}}}
  rob_top {utilisation {} top_layer M7 chains 5 sides {
    {clk bottom centre} {rst_n bottom centre} {arr_* top} {sack_* top} {rel_* bottom} {axi_* bottom}
    {ring_in_* left} {ring_out_* left} {ring_clk left} {ring_rst_n left}
    {scan_* left} {test_mode left}}}
}
set target [dict get $limits $level]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# MACROS AND HALOS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set keepouts {}
foreach macro $macros {
  set name [$macro getName]
  if {[$macro getOrient] ni {R0 MY}} {
    lappend failures "macro $name is turned [$macro getOrient], only R0 and MY are allowed"
  }
  set halo [$macro getHalo]
  if {$halo eq "NULL"} {
    lappend failures "macro $name has no halo"
    set halo_box [list 0 0 0 0]
  } else {
    set halo_box [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    foreach side $halo_box minimum [list $halo_x $halo_y $halo_x $halo_y] {
      if {[um $side] < $minimum - 1e-3} {
        lappend failures "macro $name has a halo of [um $side] um, under $minimum um"
        break
      }
    }
  }
  set box [$macro getBBox]
  lappend keepouts [list $name \
    [expr {[$box xMin] - [lindex $halo_box 0]}] [expr {[$box yMin] - [lindex $halo_box 1]}] \
    [expr {[$box xMax] + [lindex $halo_box 2]}] [expr {[$box yMax] + [lindex $halo_box 3]}]]
}

# Standard cells must stay out of every macro and its halo.
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend failures "cell [$inst getName] lies in the keep-out of $name"
    }
  }
}

# UTILISATION
# Standard cell area over the core less the macros and their halos.
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
foreach keepout $keepouts {
  lassign $keepout name x1 y1 x2 y2
  set x1 [expr {max($x1, [$core xMin])}]
  set y1 [expr {max($y1, [$core yMin])}]
  set x2 [expr {min($x2, [$core xMax])}]
  set y2 [expr {min($y2, [$core yMax])}]
  if {$x2 > $x1 && $y2 > $y1} {
    set free [expr {$free - double($x2 - $x1) * ($y2 - $y1)}]
  }
}
set utilisation [expr {100.0 * $cell_area / $free}]
lappend notes [format "utilisation %.1f%% (cells %.0f um2, free core %.0f um2)" \
  $utilisation [expr {$cell_area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}]]
set range [dict get $target utilisation]
set listed {}
if {[llength $range] == 2} {
  lassign $range low high
  if {$utilisation < $low || $utilisation > $high} {
    set miss [format "utilisation %.1f%% is outside %.0f to %.0f%%" $utilisation $low $high]
    # A utilisation miss that signoff/pending lists for this revision is
    # printed as a listed miss and does not fail the check, as sign-off
    # treats its pending list; any other failure fails it.
    set row "rev-$::env(CHECK_VARIANT)-utilisation"
    set rows {}
    if {![file exists $::env(CHECK_PENDING)]} {
      puts "FAIL pending list $::env(CHECK_PENDING) does not exist"
      exit 1
    }
    set pending [open $::env(CHECK_PENDING)]
    foreach line [split [read $pending] \n] {
      lappend rows [lindex [split [string trim $line]] 0]
    }
    close $pending
    if {$row in $rows} {
      lappend listed "$miss (listed in signoff/pending as $row)"
    } else {
      lappend failures $miss
    }
  }
}

# PIN SIDES
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set rule ""
  foreach entry [dict get $target sides] {
    if {[string match [lindex $entry 0] $name]} {
      set rule $entry
      break
    }
  }
  if {$rule eq ""} {
    lappend failures "port $name has no side in the floorplan"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend failures "port $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create \
    left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
    bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  if {$side ne [lindex $rule 1]} {
    lappend failures "port $name is on the $side edge, not [lindex $rule 1]"
  } elseif {[lindex $rule 2] eq "centre"} {
    set middle [expr {($side in {top bottom}) ? ([$die xMin] + [$die xMax]) / 2 : ([$die yMin] + [$die yMax]) / 2}]
    set along [expr {($side in {top bottom}) ? $x : $y}]
    if {abs([um [expr {$along - $middle}]]) > 5.0} {
      lappend failures "port $name is [format %.1f [um [expr {$along - $middle}]]] um from the centre of the $side edge"
    }
  }
  set layer [[$box getTechLayer] getRoutingLevel]
  if {$layer > [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]} {
    lappend failures "port $name is on [[$box getTechLayer] getName], above [dict get $target top_layer]"
  }
}

# ROUTING LAYERS
set top_layer [dict get $target top_layer]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  lappend failures "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the floorplan allows $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL"} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend failures "supply wire of [$net getName] on [$layer getName], above $top_layer"
        break
      }
    }
  }
}

# SCAN
# Every flop is a scan flop except those with an asynchronous reset, which are
# the reset synchronisers. Chains are traced from each scan_in port.
set scan_flops 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    if {[string match DFFASRHQN* $master]} {
      lappend kept [$inst getName]
    } else {
      lappend failures "flop [$inst getName] ($master) is not a scan flop"
    }
  }
}
lappend notes "scan flops $scan_flops, reset synchroniser flops [llength $kept]"

# Repair buffers may stand between a chain's flops and at its ports.
proc buffered_nets {net} {
  set found [list $net]
  set frontier [list $net]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set found [concat $found $next]
    set frontier $next
  }
  return $found
}

proc next_scan_flop {net} {
  foreach candidate [buffered_nets $net] {
    foreach iterm [$candidate getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
  }
  return "NULL"
}

proc reaches_port {net name} {
  foreach candidate [buffered_nets $net] {
    foreach bterm [$candidate getBTerms] {
      if {[$bterm getName] eq $name} {
        return 1
      }
    }
  }
  return 0
}

set chains 0
set reached 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set visited {}
  set flop [next_scan_flop $net]
  while {$flop ne "NULL" && ![dict exists $visited [$flop getName]]} {
    dict set visited [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
    set flop [next_scan_flop $net]
  }
  if {![reaches_port $net "scan_out\[$index\]"]} {
    lappend failures "scan chain $index does not reach scan_out\[$index\] ($length flops traced)"
  } else {
    incr chains
    lappend notes "scan chain $index: $length flops"
  }
  incr reached $length
}
if {$chains != [dict get $target chains]} {
  lappend failures "$chains scan chains stitched, [dict get $target chains] expected"
}
if {$reached != $scan_flops} {
  lappend failures "chains hold $reached of $scan_flops scan flops"
}

# VERDICT
foreach note $notes {
  puts "note: $note"
}
foreach miss $listed {
  puts "MISS $miss"
}
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan $level: [llength $failures] failed"
  exit 1
}
if {[llength $listed]} {
  puts "check_floorplan $level: passed, with [llength $listed] listed miss"
} else {
  puts "check_floorplan $level: passed"
}
