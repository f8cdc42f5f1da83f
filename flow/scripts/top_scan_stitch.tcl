# TOP SCAN SEGMENTS
# The RTL runs each chain from scan_in[k] through slices 0 to 7, whose scan
# pins sit on their west edges. The top's own flops of the chain's clock are
# put behind slice 7 as one segment that runs east along the upper spine past
# slice 7, then west over the whole spine and stem to scan_out[k] at the west
# pins, so the segment is also the chain's return path. Chains 0 to 3 share
# the clk flops in turn along that path and chain 4 takes the ring_clk flops.
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [ord::get_db_block]
set strip_width 3.0                     ;# serpentine strip across the spine

# Clock port that reaches a clock pin, through buffers, inverters and gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} break
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {[[$input getMTerm] getName] in {CLK A}} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# A first synchroniser stage takes its D from a flop of the other clock,
# directly or through buffers and inverters.
proc is_first_stage {inst domain_of} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set name [$driver getName]
    if {[dict exists $domain_of $name]} {
      return [expr {[dict get $domain_of $name] ne [dict get $domain_of [$inst getName]]}]
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Vertical strips taken in the given direction along x, each swept up or
# down in turn, so consecutive flops stay close.
proc serpentine {insts origin direction strip_width} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set strip [expr {int($direction * ($x - $origin) / $strip_width)}]
    set along [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -real -index 1 [lsort -index 2 $keyed]] {
    lappend ordered $entry
  }
  set result {}
  foreach entry [lsort -integer -index 0 $ordered] {
    lappend result [lindex $entry 3]
  }
  return $result
}

proc segment_order {insts start_x spine_middle east_end strip_width} {
  set eastbound {}
  set westbound {}
  foreach inst $insts {
    lassign [centre $inst] x y
    if {$x > $start_x && $y >= $spine_middle} {
      lappend eastbound $inst
    } else {
      lappend westbound $inst
    }
  }
  return [concat [serpentine $eastbound $start_x 1 $strip_width] \
                 [serpentine $westbound $east_end -1 $strip_width]]
}

# Once the clock tree is built, the flops are taken leaf by leaf: the leaves
# in segment order of their centres, and each leaf's flops in segment order
# inside it. A shift path between two leaves sees their skew, which broke
# hold on thousands of hops between gated entries and free flops.
proc leaf_segment_order {insts start_x spine_middle east_end strip_width} {
  set leaves {}
  foreach inst $insts {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  set eastbound {}
  set westbound {}
  dict for {leaf flops} $leaves {
    set x 0.0
    set y 0.0
    foreach flop $flops {
      lassign [centre $flop] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    set x [expr {$x / [llength $flops]}]
    set y [expr {$y / [llength $flops]}]
    set entry [list $x $y $flops]
    if {$x > $start_x && $y >= $spine_middle} {
      lappend eastbound $entry
    } else {
      lappend westbound $entry
    }
  }
  set result {}
  foreach entry [lsort -real -index 0 $eastbound] {
    lappend result {*}[serpentine [lindex $entry 2] $start_x 1 $strip_width]
  }
  foreach entry [lsort -real -decreasing -index 0 $westbound] {
    lappend result {*}[serpentine [lindex $entry 2] $east_end -1 $strip_width]
  }
  return $result
}

# Faults of one chain's flop list: a flop of another clock, or a last flop
# that is the first stage of a synchroniser.
proc chain_faults {flops clock domain_of} {
  set faults {}
  foreach flop $flops {
    if {[dict get $domain_of [$flop getName]] ne $clock} {
      lappend faults "[$flop getName] is on [dict get $domain_of [$flop getName]], not $clock"
    }
  }
  if {[llength $flops] && [is_first_stage [lindex $flops end] $domain_of]} {
    lappend faults "ends on the synchroniser stage [[lindex $flops end] getName]"
  }
  return $faults
}

# DOMAINS
set domain_of {}
set members {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $members $source]} {
    utl::error FLW 921 "scan flop [$inst getName] is clocked from '$source', not clk or ring_clk"
  }
  dict set domain_of [$inst getName] $source
  dict lappend members $source $inst
}

# PATH
set slices [instances_of_master rob_slice]
set last_slice [lindex $slices end]
lassign [vertical_extent $slices] spine_top slice_top
set core [$block getCoreArea]
set spine_middle [expr {([to_um [$core yMin]] + $spine_top) / 2}]
set east_end [to_um [$core xMax]]
set start_x [to_um [[$last_slice getBBox] xMin]]

set by_leaf [expr {[info exists ::scan_by_leaf] && $::scan_by_leaf}]
if {$by_leaf} {
  set order_proc leaf_segment_order
} else {
  set order_proc segment_order
}
set core_order [$order_proc [dict get $members clk] $start_x $spine_middle $east_end $strip_width]
set ring_order [$order_proc [dict get $members ring_clk] $start_x $spine_middle $east_end $strip_width]
set chains {{} {} {} {}}
set position 0
foreach flop $core_order {
  lset chains [expr {$position % 4}] [concat [lindex $chains [expr {$position % 4}]] [list $flop]]
  incr position
}
lappend chains $ring_order
set clocks {clk clk clk clk ring_clk}

# CHAIN ENDS
# A chain must not end on a first synchroniser stage, so the last flop that is
# not one moves to the end.
set checked {}
foreach flops $chains {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_first_stage [lindex $flops $index] $domain_of]} break
  }
  if {$index >= 0} {
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  }
  lappend checked $flops
}

# CHECK SELF-TEST
# The chain check must reject a clk chain with a ring_clk flop in it and one
# that ends on a synchroniser's first stage, before it is trusted below.
set first_stages {}
foreach name [dict keys $domain_of] {
  set inst [$block findInst $name]
  if {[is_first_stage $inst $domain_of] && [dict get $domain_of $name] eq "clk"} {
    lappend first_stages $inst
  }
}
set broken [concat [lrange [lindex $checked 0] 0 9] [lrange [lindex $checked 4] 0 0] \
  [lrange $first_stages 0 0]]
set broken_faults [chain_faults $broken clk $domain_of]
set expected [expr {[llength $first_stages] ? 2 : 1}]
if {[llength $broken_faults] < $expected} {
  utl::error FLW 922 "chain check passed a broken chain: $broken_faults"
}
utl::info FLW 923 "Chain check rejects a broken chain: [join $broken_faults {; }]"

foreach flops $checked clock $clocks index {0 1 2 3 4} {
  set faults [chain_faults $flops $clock $domain_of]
  if {[llength $faults]} {
    utl::error FLW 924 "scan chain $index: [join $faults {; }]"
  }
}

# STITCH
# Before stitching, the net from slice 7 ran along the spine to the scan_out
# port through the port buffer and the buffers of timing-driven placement.
# Those in between are removed, since the segment now carries the chain
# west. The port buffer moves to the port and takes the segment's last flop.
proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# In the tree step the segments are stitched again in leaf order. The port
# buffer keeps its place and takes the new last flop, and buffers that the
# flow had put on the old shift nets are removed once nothing reads them.
proc restitch_segment {block last_slice index flops} {
  set slice_net [[$last_slice findITerm "scan_out\[$index\]"] getNet]
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    utl::error FLW 932 "scan_out\[$index\] has no port buffer"
  }
  set touched [list $slice_net [[$port_buffer findITerm A] getNet]]
  set previous $slice_net
  foreach flop $flops {
    set si [$flop findITerm SI]
    lappend touched [$si getNet]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set input [$port_buffer findITerm A]
  $input disconnect
  $input connect $previous
  return $touched
}

proc remove_unread_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set next {}
    foreach net [lsort -unique $nets] {
      if {[llength [$net getBTerms]]} continue
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} {
        lappend next $input
      }
    }
    set nets $next
  }
  return $removed
}

set segment_lengths {}
if {$by_leaf} {
  set touched {}
  foreach flops $checked index {0 1 2 3 4} {
    lappend touched {*}[restitch_segment $block $last_slice $index $flops]
    lappend segment_lengths [llength $flops]
  }
  set touched [lsearch -all -inline -not -exact $touched NULL]
  set removed [remove_unread_buffers $touched]
  utl::info FLW 933 "Scan segments stitched again by clock leaf, $removed buffers removed."
}
foreach flops $checked index {0 1 2 3 4} {
  if {$by_leaf} break
  set slice_net [[$last_slice findITerm "scan_out\[$index\]"] getNet]
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  if {$slice_net eq "NULL" || [llength $flops] == 0} {
    utl::error FLW 925 "scan chain $index has no net behind [$last_slice getName] or no top flops"
  }

  set buffers {}
  set net $slice_net
  while {$net ne $port_net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
      utl::error FLW 931 "scan chain $index: the net [$net getName] behind [$last_slice getName] is not a buffer chain"
    }
    lappend buffers $inst
    set net [buffer_output $inst]
  }

  set previous $slice_net
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  if {[llength $buffers] == 0} {
    $port disconnect
    $port connect $previous
  } else {
    foreach inst [lrange $buffers 0 end-1] {
      set output [buffer_output $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    set port_buffer [lindex $buffers end]
    set input [$port_buffer findITerm A]
    $input disconnect
    $input connect $previous
    set port_box [[lindex [$port getBPins] 0] getBBox]
    $port_buffer setLocation [expr {max([$port_box xMin], [$core xMin])}] \
      [expr {min(max([$port_box yMin], [$core yMin]), [to_dbu $spine_top] - [to_dbu 2.0])}]
  }
  lappend segment_lengths [llength $flops]
  utl::info FLW 926 "Scan chain $index: [llength $flops] top flops behind [$last_slice getName], [expr {max(0, [llength $buffers] - 1)}] buffers removed."
}

# TRACE
# Each chain is traced from its scan_in port through the netlist, slices
# included, to its scan_out port. Buffers and inverters may stand between
# the stages.
proc buffered_nets {net} {
  set found [list $net]
  set frontier [list $net]
  for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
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

proc chain_step {net index} {
  foreach candidate [buffered_nets $net] {
    foreach bterm [$candidate getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        return [list end "" "NULL"]
      }
    }
    foreach iterm [$candidate getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst [[$inst findITerm QN] getNet]]
      }
      if {[[$inst getMaster] getName] eq "rob_slice" && $pin eq "scan_in\[$index\]"} {
        return [list slice $inst [[$inst findITerm "scan_out\[$index\]"] getNet]]
      }
    }
  }
  return {}
}

proc trace_chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set counts {slice 0 flop 0}
  for {set step 0} {$step < 100000} {incr step} {
    lassign [chain_step $net $index] kind inst net
    if {$kind eq "end"} {
      return $counts
    }
    if {$kind eq "" || $net eq "NULL"} break
    dict incr counts $kind
  }
  return [dict set counts broken 1]
}

set traced {}
foreach index {0 1 2 3 4} {
  set counts [trace_chain $block $index]
  if {[dict exists $counts broken] || [dict get $counts slice] != 8 ||
      [dict get $counts flop] != [lindex $segment_lengths $index]} {
    utl::error FLW 928 "scan chain $index traced as $counts, expected 8 slices and [lindex $segment_lengths $index] top flops"
  }
  lappend traced [dict get $counts flop]
}

# CHAIN LENGTHS
# The slice's own chains are counted in the newest slice database.
set slice_results $::env(PROJECT_ROOT)/build/flow/rob_slice/results/asap7/rob_slice/base
set slice_db_file ""
foreach stage {6_final 5_route 4_cts 3_place} {
  if {[file exists $slice_results/$stage.odb]} {
    set slice_db_file $slice_results/$stage.odb
    break
  }
}
set slice_lengths {}
if {$slice_db_file ne ""} {
  set slice_db [odb::dbDatabase_create]
  odb::read_db $slice_db $slice_db_file
  set slice_block [[$slice_db getChip] getBlock]
  foreach index {0 1 2 3 4} {
    set counts [trace_chain $slice_block $index]
    if {[dict exists $counts broken]} {
      utl::error FLW 929 "slice scan chain $index breaks after [dict get $counts flop] flops in $slice_db_file"
    }
    lappend slice_lengths [dict get $counts flop]
  }
  odb::dbDatabase_destroy $slice_db
}

set report [open $::env(WORK_HOME)/scan_chains.txt w]
puts $report "# rob_top scan chains: top segment behind slice 7, slice chain from [file tail $slice_db_file]"
puts $report [format "%-6s %-9s %10s %12s %10s" chain clock top_flops slice_flops total]
foreach index {0 1 2 3 4} clock $clocks top $traced {
  if {[llength $slice_lengths]} {
    set slice [lindex $slice_lengths $index]
    set total [expr {$top + 8 * $slice}]
  } else {
    set slice "n/a"
    set total "n/a"
  }
  puts $report [format "%-6s %-9s %10s %12s %10s" $index $clock $top $slice $total]
}
close $report
utl::info FLW 930 "Scan chains written to $::env(WORK_HOME)/scan_chains.txt"
