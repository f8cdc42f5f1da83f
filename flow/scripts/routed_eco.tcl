# ECO ON THE ROUTED TOP
# The ECO rounds on the global routes (route_eco.tcl) leave a few misses
# that only the extracted wires show: from run 30's global routes to its
# detailed routes hold at FF fell from +9.7 to -14.7 ps on 16 scan-in and
# data endpoints, and 7 pins came out over the 320 ps slew limit at SS, each
# at the far end of a long wire behind one of the flow's repair buffers
# (BUFx3 to BUFx8 driving 165 to 184 um) or behind a flop's output that also
# drives a far load. This stage mends only those, on the routed database:
#
# - a hold endpoint under the target gets a chain of BUFx2 at its pin, one
#   per step of the shortfall, unless its setup slack is too small for it;
#   the cells are named eco<round>_rhold_<n> and eco<round>_rslew_<n>, apart
#   from the global rounds' eco<round>_hold_<n>;
# - a net with a pin over the slew target gets a repeater halfway between
#   its driver and its far sinks, which move onto the repeater, so the
#   driver and the repeater each drive half of the wire; a net whose sinks
#   all lie near the driver gets a buffer at the driver instead.
#
# The detailed router keeps the wires that a net already has and computes
# pin access afresh. With only the edited nets torn up, it kept hundreds of
# M1 and M2 spacing markers against the cells' pins and rails from pass to
# pass and stopped on DRT-1231 (a pin with no access point) on scan-in pins
# that no round had touched, the same pins each time (runs 26, 28, 36 and
# 38). So every net loses its wires after the edits and the whole top is
# routed again from its guides, as in the route stage's detailed route.
#
# Each round is two sessions, as in route_eco.tcl: one extracts and times
# the database and writes what it finds, the other edits, legalises only the
# new cells and routes again with the incremental global router and the
# detailed router, on a database that was never extracted. The stage's
# report session (route_eco.tcl with no rounds) then extracts and reports
# the result. The helpers (new cells, nets, moves, legal names, findings)
# are route_eco.tcl's own procedures, read from it, so both stages edit the
# same way.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_script [file normalize [info script]]
set helper_script $::env(FLOW_SCRIPTS)/route_eco.tcl
set global 0

# TARGETS
# Margins under the sign-off limits and over zero, since the stage's wires
# are extracted by the flow's rules and not by sign-off's (run 35: the flow
# read -14.7 ps of hold at FF and sign-off -14.7 ps; 34 nets over 290 ps
# here against 7 pins over 320 ps at sign-off), and since every net is
# routed again after the edits, which moves hold and slew by a few ps. The
# hold target is the global rounds' +10 ps.
set data_slew_target 280.0
set hold_target 10.0
# A round edits only where the database as it stands would miss sign-off by
# the flow's reading, with a margin for the difference between the flow's
# extraction and sign-off's: hold under +3 ps at FF or TT (sign-off read
# -14.7 ps where the flow read -14.7 on run 35, and +6.6 ps where it read
# +7.2 on run 46), or a pin over 310 ps at SS (the flow read run 23's slews
# as sign-off did, pin for pin). A database that misses neither is written
# untouched, since no wire moves; once a round edits, it mends every
# endpoint and net under the targets above, which allow for the new route.
set hold_trigger 3.0
set data_slew_trigger 310.0
set hold_step 10.0
set hold_buffer BUFx2_ASAP7_75t_L
set repeater BUFx6f_ASAP7_75t_L
# Sinks nearer the driver than this stay on it; a net with no sink beyond
# it is buffered at the driver.
set near_span 20.0
set rounds $::env(ECO_ROUNDS)
set results $::env(RESULTS_DIR)
set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "drive"}]

proc file_hash {path} {
  return [lindex [exec sha256sum $path] 0]
}

# The routed database as the names stage wrote it is kept as this stage's
# input, so the stage can run again on it; the marker holds the hash of the
# database that the stage wrote last.
if {$phase eq "drive"} {
  set stage_db $results/5_route.odb
  set kept_db $results/5_route_routed.odb
  set marker $results/5_route.reco
  if {![file exists $marker] || ![file exists $kept_db] ||
      [string trim [exec cat $marker]] ne [file_hash $stage_db]} {
    file copy -force $stage_db $kept_db
  }
  proc session {phase round input} {
    set ::env(ECO_PHASE) $phase
    set ::env(ECO_ROUND) $round
    set ::env(ECO_INPUT) $input
    set log $::env(RESULTS_DIR)/5_reco_${round}_$phase.log
    set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::eco_script \
      |& tee $log >@ stdout} result]
    return [list $failed $log $result]
  }
  set input 5_route_routed.odb
  set last_drc ""
  for {set round 1} {$round <= $rounds} {incr round} {
    set key [file_hash $results/$input][file_hash $eco_script][file_hash $helper_script]
    set key_file $results/5_reco_$round.key
    set done [expr {[file exists $key_file] && [file exists $results/5_reco_$round.odb] &&
      [string trim [exec cat $key_file]] eq $key}]
    if {!$done} {
      file delete -force $key_file
      lassign [session analyse $round $input] failed log result
      if {$failed} {
        utl::error FLW 976 "Routed ECO round $round: the analysis session failed ($result), see $log."
      }
    }
    source $results/5_reco_$round.tcl
    if {$eco_empty} break
    if {!$done} {
      lassign [session apply $round $input] failed log result
      if {$failed} {
        utl::error FLW 974 "Routed ECO round $round: the edit session failed ($result), see $log."
      }
      set out [open $key_file w]
      puts $out $key
      close $out
    } else {
      utl::info FLW 977 "Routed ECO round $round: kept from an earlier run of the stage."
    }
    set input 5_reco_$round.odb
    set last_drc $::env(REPORTS_DIR)/5_reco_drc_$round.rpt
  }
  file copy -force $results/$input $stage_db
  # The detailed router's markers on the written database, for the route
  # repair stage: none when no round edited the database.
  if {$last_drc ne ""} {
    file copy -force $last_drc $results/5_route.drc
  } else {
    close [open $results/5_route.drc w]
  }
  set out [open $marker w]
  puts $out [file_hash $stage_db]
  close $out
  exit
}

# HELPERS
# Only the top-level procedures of route_eco.tcl are evaluated; none of its
# commands run.
proc read_procs {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set command ""
  set count 0
  foreach line [split $text \n] {
    append command $line \n
    if {[info complete $command]} {
      if {[regexp {^proc\s} $command]} {
        uplevel #0 $command
        incr count
      }
      set command ""
    }
  }
  if {$count == 0 || [string trim $command] ne ""} {
    utl::error FLW 978 "Routed ECO: could not read the procedures of $path."
  }
}
read_procs $helper_script
foreach name {extract_and_read slew_at summary driver_iterm iterm_xy new_cell new_net connect_iterm move_iterm touch
    upsize_driver buffer_driver delay_load db_iterm slow_data_nets failing_ends um dbu} {
  if {[info procs $name] eq ""} {
    utl::error FLW 979 "Routed ECO: route_eco.tcl has no procedure $name."
  }
}

load_design $::env(ECO_INPUT) 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

# ANALYSIS
if {$phase eq "analyse"} {
  extract_and_read 5_reco_$round
  summary "Routed ECO round $round, before"
  set data_nets [slow_data_nets $data_slew_target]
  set hold {}
  dict for {pin slack} [failing_ends min {fast typical} $hold_target] {
    set sta_pin [get_pins -quiet $pin]
    if {![llength $sta_pin]} continue
    set count [expr {int(ceil(($hold_target - $slack) / $hold_step))}]
    set setup_slack [get_property $sta_pin slack_max]
    if {[string is double -strict $setup_slack] && $setup_slack < 3.0 * $count * $hold_step} {
      utl::warn FLW 980 "Routed ECO: hold at $pin left, setup slack $setup_slack ps is too small for $count buffers."
      continue
    }
    lappend hold [[db_iterm $sta_pin] getName] $count
  }
  set triggers [expr {[llength [slow_data_nets $data_slew_trigger]] +
    [dict size [failing_ends min {fast typical} $hold_trigger]]}]
  utl::info FLW 981 "Routed ECO round $round: [llength $data_nets] nets over $data_slew_target ps at SS,\
    [expr {[llength $hold] / 2}] hold endpoints under $hold_target ps; $triggers nets or endpoints over\
    $data_slew_trigger ps or under $hold_trigger ps."
  if {$triggers == 0} {
    set data_nets {}
    set hold {}
  }
  set findings [open $::env(RESULTS_DIR)/5_reco_$round.tcl w]
  puts $findings "# Written by routed_eco.tcl, round $round, from $::env(ECO_INPUT)"
  puts $findings [list set eco_data_nets $data_nets]
  puts $findings [list set eco_hold $hold]
  puts $findings [list set eco_empty [expr {![llength $data_nets] && ![llength $hold]}]]
  close $findings
  exit
}

# EDITS
source $::env(RESULTS_DIR)/5_reco_$round.tcl
set ::eco_cells {}
set ::eco_nets {}
set ::eco_count 0
remove_fillers
global_route -start_incremental

# The nearest point on a row: the slices and the channels between them
# have none, so a halfway point over a slice moves to the strip below it.
# Rows under 10 um long are passed over: the sliver between u_slice7 and the
# east edge is 1.7 um long and took no repeater (DPL-0036 on the two ring
# nets from u_slice7's east pins).
proc row_point {x y} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < [dbu 10.0]} continue
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
    set py [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return [lrange $best 1 2]
}

# A repeater halfway to the far sinks.
proc add_repeater {net master_name} {
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [iterm_xy $driver] dx dy
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set reach 0
  foreach sink $sinks {
    lassign [iterm_xy $sink] x y
    set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
  }
  set far {}
  foreach sink $sinks {
    lassign [iterm_xy $sink] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > [dbu $::near_span] && $distance >= $reach / 2} {
      lappend far $sink
    }
  }
  if {![llength $far]} {
    return [buffer_driver $net $master_name rslew]
  }
  set sx 0.0
  set sy 0.0
  foreach sink $far {
    lassign [iterm_xy $sink] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  lassign [row_point [expr {($dx + $sx / [llength $far]) / 2}] [expr {($dy + $sy / [llength $far]) / 2}]] mx my
  set name "reco$::env(ECO_ROUND)_repeat_[incr ::eco_count]"
  set buffer [new_cell $master_name $name $mx $my]
  connect_iterm [$buffer findITerm A] $net
  set output [new_net "${name}_net" [$net getSigType]]
  [$buffer findITerm Y] connect $output
  foreach sink $far {
    move_iterm $sink $output
  }
  touch $net
  return 1
}

set fixed 0
foreach name $eco_data_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 982 "Routed ECO: no net $name in the database."
  }
  incr fixed [add_repeater $net $repeater]
}
utl::info FLW 983 "Routed ECO round $round: $fixed of [llength $eco_data_nets] slow nets given a repeater."
set buffers 0
foreach {name count} $eco_hold {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 984 "Routed ECO: no pin $name in the database."
  }
  incr buffers [delay_load $iterm $count $hold_buffer rhold]
}
utl::info FLW 970 "Routed ECO round $round: $buffers hold buffers on [expr {[llength $eco_hold] / 2}] endpoints."
global_connect

# LEGALISATION
# Only the new cells move.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $::eco_cells [$inst getName]] || [[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
set far {}
dict for {name wanted} $::eco_cells {
  lassign $wanted wanted_x wanted_y
  lassign [[$block findInst $name] getLocation] x y
  set moved [um [expr {abs($x - $wanted_x) + abs($y - $wanted_y)}]]
  if {$moved > 10.0} {
    lappend far [list $name [format %.1f $moved]]
  }
}
if {[llength $far]} {
  utl::warn FLW 971 "Routed ECO round $round: [llength $far] cells legalised over 10 um from their place, worst\
    [lrange [lsort -real -decreasing -index 1 $far] 0 9]"
}
foreach name [dict keys $::eco_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      touch [$iterm getNet]
    }
  }
}

# ROUTING
# Every signal and clock net loses its wires and is routed again from its
# guides, which the incremental global router keeps for the nets that the
# round did not edit (the ring_clk tap nets' M7 guides among them). With
# only the edited nets torn up (runs 26, 28, 36), or with the signal nets of
# every cell beside a new cell and the nets that DRT-1231 named as well
# (run 38), the router kept the same M1 and M2 spacing markers from pass to
# pass and stopped on DRT-1231 on scan-in pins that no round had touched.
# Its settings are the flow's own (detail_route.tcl).
set torn 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr torn
  }
}
utl::info FLW 966 "Routed ECO round $round: wires of $torn nets taken off, to be routed again from their guides."
global_route -end_incremental
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -verbose 1
set drc_file $::env(REPORTS_DIR)/5_reco_drc_$round.rpt
detailed_route -output_drc $drc_file {*}$route_args

# Markers that the router leaves after its last pass. Run 40 ended with one
# M2 spacing marker between u_slice4 and the net of a slice-input buffer
# (eco1_input_377_net, on the M3 column beside the slice's west edge) that
# 35 more passes did not clear. Run 41 (the same round) ended on the same
# marker, and then routed again, in the same session, the named net and then
# the 13 nets with a guide within 2 um of the marker: each try took about an
# hour and ended on the identical marker at the identical place (a third,
# with the 15 nets within 5 um, was stopped in its first pass), so routing
# that column again from the same guides does not mend it. The database is
# therefore written with its markers, and the next stage (route_repair.tcl)
# draws the named nets' guides anew, routes them and fails on any marker
# that is left.
proc drc_markers {path} {
  return [llength [regexp -all -inline {violation type} [exec cat $path]]]
}
set markers [drc_markers $drc_file]
if {$markers > 0} {
  utl::warn FLW 972 "Routed ECO round $round: the detailed router left $markers markers ([file tail $drc_file]),\
    for the route repair stage."
}
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 973 "Routed ECO round $round: [dict size $::eco_cells] new cells, [dict size $::eco_nets] nets routed again."
orfs_write_db $::env(RESULTS_DIR)/5_reco_$round.odb
