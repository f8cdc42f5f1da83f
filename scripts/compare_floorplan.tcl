proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# Each database is read into a database object of its own and dropped once
# its floorplan is taken, since the session's own database holds one block.
proc read_floorplan {side} {
  if {![info exists ::env(FLOORPLAN_$side)] || $::env(FLOORPLAN_$side) eq ""} {
    stop "FLOORPLAN_$side is not set"
  }
  set path $::env(FLOORPLAN_$side)
  if {![file isfile $path]} {
    stop "floorplan $side: $path does not exist"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} result] || $result eq "NULL"} {
    stop "floorplan $side: $path cannot be read ($result)"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop "floorplan $side: $path holds no block"
  }
  set block [$chip getBlock]

  # PINS
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set layer_name [expr {$layer eq "NULL" ? "no_layer" : [$layer getName]}]
        lappend shapes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$bterm getName] [lsort $shapes]
  }

  # MACROS
  set macros [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    dict set macros [$inst getName] [dict create master [$master getName] location [$inst getLocation] \
      orient [$inst getOrient] outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      status [$inst getPlacementStatus]]
  }

  set die [$block getDieArea]
  set floorplan [dict create path $path block [$block getName] dbu [$block getDbUnitsPerMicron] \
    die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] pins $pins macros $macros]
  odb::dbDatabase_destroy $db
  return $floorplan
}

proc offset {a_x a_y b_x b_y} {
  set dbu $::dbu
  return [format "dx %+.3f um, dy %+.3f um" [expr {double($b_x - $a_x) / $dbu}] [expr {double($b_y - $a_y) / $dbu}]]
}

proc shape_text {shapes} {
  set shown [lmap shape [lrange $shapes 0 2] {
    lassign $shape layer x1 y1 x2 y2
    format "%s (%d %d %d %d)" $layer $x1 $y1 $x2 $y2
  }]
  if {[llength $shapes] > 3} {
    lappend shown "[expr {[llength $shapes] - 3}] more"
  }
  return [join $shown ", "]
}

set a [read_floorplan A]
set b [read_floorplan B]

# STATE OF EACH SIDE
set problems {}
foreach side {A B} floorplan [list $a $b] {
  puts "note: $side [dict get $floorplan path]: block [dict get $floorplan block],\
[dict size [dict get $floorplan pins]] pins, [dict size [dict get $floorplan macros]] macros,\
die ([dict get $floorplan die]) at [dict get $floorplan dbu] per um"
  lassign [dict get $floorplan die] x1 y1 x2 y2
  if {$x2 <= $x1 || $y2 <= $y1} {
    lappend problems "$side has no die area"
  }
  if {[dict size [dict get $floorplan pins]] == 0} {
    lappend problems "$side has no pins"
  }
  if {[dict size [dict get $floorplan macros]] == 0} {
    lappend problems "$side has no macros"
  }
  dict for {name shapes} [dict get $floorplan pins] {
    if {[llength $shapes] == 0} {
      lappend problems "pin $name has no shape in $side"
    }
  }
  dict for {name macro} [dict get $floorplan macros] {
    if {[dict get $macro status] in {NONE UNPLACED}} {
      lappend problems "macro $name is not placed in $side"
    }
  }
}
if {[dict get $a dbu] != [dict get $b dbu]} {
  stop "database units differ: A [dict get $a dbu], B [dict get $b dbu] per um"
}
set dbu [dict get $a dbu]

# DIE AND BLOCK
set differences {}
if {[dict get $a block] ne [dict get $b block]} {
  lappend differences "block A [dict get $a block], B [dict get $b block]"
}
if {[dict get $a die] ne [dict get $b die]} {
  lappend differences "die A ([dict get $a die]), B ([dict get $b die])"
}

# PINS
set pins_a [dict get $a pins]
set pins_b [dict get $b pins]
foreach name [lsort -unique -dictionary [concat [dict keys $pins_a] [dict keys $pins_b]]] {
  if {![dict exists $pins_b $name]} {
    lappend differences "pin $name is missing in B"
    continue
  }
  if {![dict exists $pins_a $name]} {
    lappend differences "pin $name is not in A"
    continue
  }
  set shapes_a [dict get $pins_a $name]
  set shapes_b [dict get $pins_b $name]
  if {$shapes_a eq $shapes_b} continue
  set only_a {}
  foreach shape $shapes_a {
    if {$shape ni $shapes_b} {
      lappend only_a $shape
    }
  }
  set only_b {}
  foreach shape $shapes_b {
    if {$shape ni $shapes_a} {
      lappend only_b $shape
    }
  }
  set line "pin $name: A [shape_text $only_a], B [shape_text $only_b]"
  if {[llength $only_a] == 1 && [llength $only_b] == 1 && [lindex $only_a 0 0] eq [lindex $only_b 0 0]} {
    append line ", [offset {*}[lrange [lindex $only_a 0] 1 2] {*}[lrange [lindex $only_b 0] 1 2]]"
  }
  lappend differences $line
}

# MACROS
set macros_a [dict get $a macros]
set macros_b [dict get $b macros]
foreach name [lsort -unique -dictionary [concat [dict keys $macros_a] [dict keys $macros_b]]] {
  if {![dict exists $macros_b $name]} {
    lappend differences "macro $name is missing in B"
    continue
  }
  if {![dict exists $macros_a $name]} {
    lappend differences "macro $name is not in A"
    continue
  }
  set macro_a [dict get $macros_a $name]
  set macro_b [dict get $macros_b $name]
  foreach field {master location orient outline} {
    set value_a [dict get $macro_a $field]
    set value_b [dict get $macro_b $field]
    if {$value_a eq $value_b} continue
    set line "macro $name $field A ($value_a), B ($value_b)"
    if {$field eq "location"} {
      append line ", [offset {*}$value_a {*}$value_b]"
    }
    lappend differences $line
  }
}

# VERDICT
set limit 50
set findings [concat $problems $differences]
foreach finding [lrange $findings 0 [expr {$limit - 1}]] {
  puts "FAIL $finding"
}
if {[llength $findings] > $limit} {
  puts "FAIL ... and [expr {[llength $findings] - $limit}] more"
}
set compared "die, [dict size $pins_a] pins, [dict size $macros_a] macros"
if {[llength $findings]} {
  set faults [expr {[llength $problems] ? ", [llength $problems] other faults" : ""}]
  puts "FAIL floorplan A != B: [llength $differences] differences$faults ($compared compared)"
  exit 1
}
puts "PASS floorplan A = B: $compared identical"
