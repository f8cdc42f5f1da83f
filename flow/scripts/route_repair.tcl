# ROUTE REPAIR OF THE ROUTED TOP
# The routed ECO stage (routed_eco.tcl) routes the whole top again from its
# guides and writes its database with any marker that the detailed router
# left, listed in 5_route.drc. Runs 40 and 41 both ended on one M2 spacing
# marker between u_slice4 and eco1_input_377_net, the net from a buffer in
# the strip under the slice (BUFx4f at x 544.37, y 24.57) to the slice's
# west-edge input ring_rst_n (M4, y 114.34). Its guides run up the M3 gcell
# column x 543.21 to 543.78, the last column west of the slice's edge
# (x 544.32), and the router left an M2 jog 13 nm from the slice's
# obstruction that 35 more passes, and three more routes of that net and of
# its neighbours from the same guides, did not clear.
#
# A net in a marker that runs from a driver to one pin of a slice is taken
# off the column beside the slice: its guides are drawn again as the slices'
# ring_clk tap nets are (top_clock_taps.tcl), on M4 from the driver along
# its gcell row to a gcell column that no M7 strap crosses and whose corner
# gcells are clear of every slice by at least a gcell, on M7 along that
# column, and on M4 along the pin's row into the pin, with the via stacks at
# the corners. A marker on any other kind of net fails the stage.
#
# Then every signal and clock net loses its wires and the whole top is
# routed again from its guides, as in the routed ECO. Routing only the
# repaired net, with every other net's wires kept, stopped 14.5 minutes into
# the first pass on DRT-1231 (a pin with no access point) at
# u_release_west.g_buffer[0].u_buffer.g_entry[4].data[38]/D, a pin that
# nothing had touched (run 44), as the incremental routes on the routed
# database of runs 36 and 38 had stopped; the routed ECO, which routes from
# the guides alone, never met it. Any marker left after the route fails the
# stage, and the database is kept for a look (5_route_repair_markers.odb).
#
# The stage writes 5_route.odb in place. Its input, the routed ECO's
# database, is kept as 5_route_eco.odb, and the written database's hash as
# 5_route.repair, so that a rerun starts from the input again. The repaired
# database takes the routed ECO's place, so its hash also goes into that
# stage's marker (5_route.reco), which then keeps its own input.
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set stage_db $results/5_route.odb
set kept_db $results/5_route_eco.odb
set marker $results/5_route.repair
set drc_list $results/5_route.drc
set repaired_flag $results/5_route.repaired

proc file_hash {path} {
  return [lindex [exec sha256sum $path] 0]
}

proc write_marker {path hash} {
  set out [open $path w]
  puts $out $hash
  close $out
}

if {![file exists $stage_db]} {
  utl::error FLW 951 "Route repair: no routed database $stage_db."
}
if {![file exists $marker] || ![file exists $kept_db] ||
    [string trim [exec cat $marker]] ne [file_hash $stage_db]} {
  file copy -force $stage_db $kept_db
}

# MARKERS
# The detailed router's report: a "violation type" line, then "srcs" with
# the objects, then "bbox = (x0, y0) - (x1, y1) on Layer L". Any other line
# is an error.
if {![file exists $drc_list]} {
  utl::error FLW 952 "Route repair: the routed ECO's marker list $drc_list is missing."
}
set markers {}
set entry {}
foreach line [split [exec cat $drc_list] \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set entry [list type $type]
  } elseif {[regexp {^srcs: (.*)$} $line -> srcs] && [llength $entry]} {
    dict set entry srcs $srcs
  } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line \
      -> x0 y0 x1 y1 layer] && [dict exists $entry srcs]} {
    dict set entry bbox [list $x0 $y0 $x1 $y1]
    dict set entry layer $layer
    lappend markers $entry
    set entry {}
  } else {
    utl::error FLW 953 "Route repair: unparsed line in $drc_list: $line"
  }
}
if {[llength $entry]} {
  utl::error FLW 953 "Route repair: $drc_list ends inside a marker."
}
if {![llength $markers]} {
  file delete -force $repaired_flag
  file copy -force $kept_db $stage_db
  write_marker $marker [file_hash $stage_db]
  utl::info FLW 954 "Route repair: the routed ECO left no marker, nothing to repair."
  exit
}

load_design [file tail $kept_db] 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source $::env(FLOW_SCRIPTS)/top_clock_taps.tcl

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net that runs from a driver to one slice pin, or NULL.
proc slice_input_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    return NULL
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]]} {
    return NULL
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  foreach iterm $iterms {
    if {$iterm ne $driver} {
      set sink $iterm
    }
  }
  if {![[[$sink getInst] getMaster] isBlock]} {
    return NULL
  }
  return [list $net $driver $sink]
}

set nets {}
foreach entry $markers {
  set found 0
  foreach src [dict get $entry srcs] {
    if {![regexp {^net:(.+)$} $src -> name]} continue
    set chosen [slice_input_net $block $name]
    if {$chosen ne "NULL"} {
      dict set nets $name $chosen
      set found 1
    }
  }
  if {!$found} {
    utl::error FLW 955 "Route repair: no net from a driver to a slice pin in the marker\
      [dict get $entry type] at [dict get $entry bbox] on [dict get $entry layer] ([dict get $entry srcs])."
  }
}

# GUIDES
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
lappend xs [[$block getDieArea] xMax]
lappend ys [[$block getDieArea] yMax]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set metal($name) [$tech findLayer $name]
}
set straps [m7_straps $block $metal(M7)]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# True if the box, grown by one gcell, touches no slice.
proc clear_of_blocks {blocks x0 y0 x1 y1 margin} {
  foreach b $blocks {
    lassign $b bx0 by0 bx1 by1
    if {$x1 + $margin > $bx0 && $x0 - $margin < $bx1 && $y1 + $margin > $by0 && $y0 - $margin < $by1} {
      return 0
    }
  }
  return 1
}

# The gcell column nearest to the pin's whose span no M7 strap crosses
# between the two rows and whose gcells on both rows are clear of the slices.
proc repair_column {xs ys straps blocks column row0 row1} {
  set y0 [lindex $ys [expr {min($row0, $row1)}]]
  set y1 [lindex $ys [expr {max($row0, $row1) + 1}]]
  set margin [expr {[lindex $xs 1] - [lindex $xs 0]}]
  for {set step 1} {$step < 40} {incr step} {
    foreach candidate [list [expr {$column - $step}] [expr {$column + $step}]] {
      if {$candidate < 0 || $candidate >= [llength $xs] - 1} continue
      set x0 [lindex $xs $candidate]
      set x1 [lindex $xs [expr {$candidate + 1}]]
      set clear 1
      foreach strap $straps {
        lassign $strap sx0 sx1 sy0 sy1
        if {$sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      foreach row [list $row0 $row1] {
        if {![clear_of_blocks $blocks $x0 [lindex $ys $row] $x1 [lindex $ys [expr {$row + 1}]] $margin]} {
          set clear 0
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  utl::error FLW 956 "Route repair: no gcell column free of M7 straps and slices near column $column."
}

remove_fillers
dict for {name chosen} $nets {
  lassign $chosen net driver sink
  lassign [iterm_centre $driver] dx dy
  lassign [iterm_centre $sink] px py
  set tx [gcell_index $xs $dx]
  set ty [gcell_index $ys $dy]
  set cx [gcell_index $xs $px]
  set cy [gcell_index $ys $py]
  set mx [repair_column $xs $ys $straps $blocks $cx $ty $cy]
  $net clearGuides
  foreach {lower upper} {M1 M2 M2 M3 M3 M4} {
    guide_box $net $metal($lower) $metal($upper) $xs $ys $tx $ty $tx $ty [expr {$lower eq "M1"}]
  }
  guide_box $net $metal(M4) $metal(M4) $xs $ys [expr {min($tx, $mx)}] $ty [expr {max($tx, $mx)}] $ty 0
  foreach row [list $ty $cy] {
    foreach {lower upper} {M4 M5 M5 M6 M6 M7} {
      guide_box $net $metal($lower) $metal($upper) $xs $ys $mx $row $mx $row 0
    }
  }
  guide_box $net $metal(M7) $metal(M7) $xs $ys $mx [expr {min($ty, $cy)}] $mx [expr {max($ty, $cy)}] 0
  guide_box $net $metal(M4) $metal(M4) $xs $ys [expr {min($mx, $cx)}] $cy [expr {max($mx, $cx)}] $cy 1
  utl::info FLW 957 "Route repair: $name ([[$driver getInst] getName] to [[$sink getInst] getName]/[[$sink getMTerm] getName])\
    drawn on M4 and M7, column x [format %.2f [expr {[lindex $xs $mx] / 1000.0}]] um."
}

# ROUTING
set torn 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr torn
  }
}
utl::info FLW 949 "Route repair: wires of $torn nets taken off, to be routed again from their guides."
# The flow's detailed-router settings (detail_route.tcl), as in the routed ECO.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -verbose 1
set drc_file $::env(REPORTS_DIR)/5_route_repair_drc.rpt
file delete -force $drc_file
detailed_route -output_drc $drc_file {*}$route_args
if {![file exists $drc_file]} {
  utl::error FLW 937 "Route repair: the detailed router wrote no report $drc_file."
}
set left [llength [regexp -all -inline {violation type} [exec cat $drc_file]]]
if {$left > 0} {
  orfs_write_db $results/5_route_repair_markers.odb
  utl::error FLW 938 "Route repair: the detailed router left $left markers ([file tail $drc_file],\
    database 5_route_repair_markers.odb)."
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $stage_db
set hash [file_hash $stage_db]
write_marker $marker $hash
write_marker $results/5_route.reco $hash
set out [open $repaired_flag w]
puts $out [dict keys $nets]
close $out
utl::info FLW 950 "Route repair: [dict size $nets] nets given new guides, the top routed again with no marker left."
