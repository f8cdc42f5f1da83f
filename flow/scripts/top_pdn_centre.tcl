# SLICE CENTRE STRAPS
# The slice's supply current enters its M6 pins at their middle, which can
# lie up to half a strap pitch from the nearest M7 strap of the strip grid.
# Two more M7 straps a net are drawn over each slice's middle, each as wide
# as the strip's straps (the deck allows no wider M7 across the strip), with
# a via array onto every M6 pin that they cross, so the current leaves the
# pins within a micron and through twelve cuts. The four straps keep 1 um
# clear of the slice's clock pins, since the router reached the clk pin
# under a strap from M7 and left bent M7 and close V6 cuts there (run 18).
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set via_width [to_dbu 0.544]
set spacing [to_dbu 0.128]
set width [expr {2 * $via_width + $spacing}]
set clearance [to_dbu 0.128]
set pin_clearance [to_dbu 1.0]

proc strap_via {block} {
  foreach via [$block getVias] {
    if {[string match via6_7_544_288_* [$via getName]]} {
      return $via
    }
  }
  utl::error FLW 941 "no M6 to M7 via of the strip grid to reuse"
}
set via [strap_via $block]

proc m7_boxes {block m7 net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend boxes [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $boxes
}

set nets [list [$block findNet VDD] [$block findNet VSS]]
foreach slice [instances_of_master rob_slice] {
  if {[$slice getOrient] ne "R0"} {
    utl::error FLW 944 "[$slice getName] is [$slice getOrient], the centre straps assume R0"
  }
  lassign [$slice getLocation] x y
  set box [$slice getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set edge_pins {}
  foreach iterm [$slice getITerms] {
    if {[lsearch {clk ring_clk} [[$iterm getMTerm] getName]] < 0} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] < [to_dbu 1.0] || [$box yMax] - [$pin yMax] < [to_dbu 1.0]} {
      lappend edge_pins [list [$pin xMin] [$pin xMax]]
    }
  }
  # The pair moves off the middle, in either order, until it clears the
  # strip grid's straps and the edge pins.
  set lefts {}
  set shifts {0}
  for {set step 1} {$step <= 40} {incr step} {
    lappend shifts $step [expr {-$step}]
  }
  foreach shift $shifts {
    foreach order {0 1} {
      set centre [expr {$middle + $shift * [to_dbu 0.1]}]
      set pair [list [expr {$centre - $spacing / 2 - $width}] [expr {$centre + $spacing / 2}]]
      if {$order} {
        set pair [lreverse $pair]
      }
      set clear 1
      set low [expr {[lindex [lsort -integer $pair] 0] - $pin_clearance}]
      set high [expr {[lindex [lsort -integer $pair] 1] + $width + $pin_clearance}]
      foreach pin $edge_pins {
        lassign $pin x1 x2
        if {$x1 < $high && $low < $x2} {
          set clear 0
        }
      }
      foreach net $nets {
        foreach existing [m7_boxes $block $m7 $net] {
          lassign $existing x1 x2
          if {$low + $pin_clearance < $x2 + $clearance && $x1 < $high - $pin_clearance + $clearance} {
            set clear 0
          }
        }
      }
      if {$clear} {
        set lefts $pair
        break
      }
    }
    if {[llength $lefts]} break
  }
  if {![llength $lefts]} {
    utl::error FLW 942 "no room for the centre straps over [$slice getName] within 4 um of its middle"
  }
  foreach net $nets left $lefts {
    set swire [lindex [$net getSWires] 0]
    set right [expr {$left + $width}]
    set vias 0
    foreach strap_left [list $left [expr {$right - $via_width}]] {
      set strap_right [expr {$strap_left + $via_width}]
      odb::dbSBox_create $swire $m7 $strap_left [$box yMin] $strap_right [$box yMax] STRIPE
      foreach iterm [$slice getITerms] {
        if {[$iterm getNet] ne $net} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] ne "M6"} continue
            if {$x + [$geometry xMin] > $strap_left || $x + [$geometry xMax] < $strap_right} continue
            odb::dbSBox_create $swire $via [expr {$strap_left + $via_width / 2}] \
              [expr {$y + ([$geometry yMin] + [$geometry yMax]) / 2}] STRIPE
            incr vias
          }
        }
      }
    }
    utl::info FLW 943 "[$net getName] centre strap over [$slice getName] with $vias vias."
  }
}

# SLICE EDGE STRAPS
# The slices step by 133.056 um (143.424 um across the stem), which is not a
# multiple of the strip's 10.8 um pitch, so each slice sees the strip's straps
# at its own offset and some slices have an end of their M6 pins up to 10 um
# from the nearest strap of a net. Where that distance is more than half the
# pitch, one more M7 strap of the net is drawn over the slice near that end,
# with a via onto every pin of the net that it crosses, so no end of a pin is
# farther from a feed than the middle of a span between two straps.
set half_pitch [to_dbu 5.4]
set end_offset [to_dbu 1.0]
set step [to_dbu 0.1]

proc slice_pins {slice net} {
  set pins {}
  foreach iterm [$slice getITerms] {
    if {[$iterm getNet] ne $net} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] eq "M6"} {
          lappend pins $geometry
        }
      }
    }
  }
  return $pins
}

foreach slice [instances_of_master rob_slice] {
  lassign [$slice getLocation] x y
  set box [$slice getBBox]
  set edge_pins {}
  foreach iterm [$slice getITerms] {
    if {[lsearch {clk ring_clk} [[$iterm getMTerm] getName]] < 0} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] < [to_dbu 1.0] || [$box yMax] - [$pin yMax] < [to_dbu 1.0]} {
      lappend edge_pins [list [$pin xMin] [$pin xMax]]
    }
  }
  foreach net $nets {
    set pins [slice_pins $slice $net]
    set pin_low [expr {$x + [lindex [lsort -integer [lmap pin $pins {$pin xMin}]] end]}]
    set pin_high [expr {$x + [lindex [lsort -integer [lmap pin $pins {$pin xMax}]] 0]}]
    set centres {}
    foreach strap [m7_boxes $block $m7 $net] {
      lassign $strap x1 x2
      if {$x1 >= $pin_low && $x2 <= $pin_high} {
        lappend centres [expr {($x1 + $x2) / 2}]
      }
    }
    set centres [lsort -integer $centres]
    if {![llength $centres]} {
      utl::error FLW 964 "no M7 strap of [$net getName] crosses the pins of [$slice getName]"
    }
    foreach side {west east} {
      if {$side eq "west"} {
        set gap [expr {[lindex $centres 0] - $pin_low}]
      } else {
        set gap [expr {$pin_high - [lindex $centres end]}]
      }
      if {$gap <= $half_pitch} continue

      # The strap moves inward from a micron inside the pins' end until it
      # clears every M7 strap and the edge pins.
      set placed ""
      for {set move 0} {$move * $step <= $half_pitch} {incr move} {
        if {$side eq "west"} {
          set strap_left [expr {$pin_low + $end_offset + $move * $step}]
        } else {
          set strap_left [expr {$pin_high - $end_offset - $via_width - $move * $step}]
        }
        set strap_right [expr {$strap_left + $via_width}]
        set clear 1
        foreach other $nets {
          foreach existing [m7_boxes $block $m7 $other] {
            lassign $existing x1 x2
            if {$strap_left < $x2 + $clearance && $x1 < $strap_right + $clearance} {
              set clear 0
            }
          }
        }
        foreach pin $edge_pins {
          lassign $pin x1 x2
          if {$strap_left - $pin_clearance < $x2 && $x1 < $strap_right + $pin_clearance} {
            set clear 0
          }
        }
        if {$clear} {
          set placed $strap_left
          break
        }
      }
      if {$placed eq ""} {
        utl::error FLW 965 "no room for the $side edge strap of [$net getName] over [$slice getName]"
      }
      set swire [lindex [$net getSWires] 0]
      set strap_left $placed
      set strap_right [expr {$strap_left + $via_width}]
      odb::dbSBox_create $swire $m7 $strap_left [$box yMin] $strap_right [$box yMax] STRIPE
      set vias 0
      foreach pin $pins {
        if {$x + [$pin xMin] > $strap_left || $x + [$pin xMax] < $strap_right} continue
        odb::dbSBox_create $swire $via [expr {$strap_left + $via_width / 2}] \
          [expr {$y + ([$pin yMin] + [$pin yMax]) / 2}] STRIPE
        incr vias
      }
      utl::info FLW 967 "[$net getName] $side edge strap over [$slice getName], [format %.2f [to_um $gap]] um from the pins' end, with $vias vias."
    }
  }
}
