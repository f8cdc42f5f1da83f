# SLICE MIDDLE STRAPS
# The drop analysis feeds each slice's current into its M6 pins at their
# middle. Where the centre straps of the floorplan had to move off the middle
# to clear a clock pin on the slice's edge, that current runs up to 5 um
# along the M6 pins to the next strap (run 23: 1.63% on VDD at the middle of
# u_slice7). Two straps a net are drawn at the middle here, as wide and as
# far apart as the strip's, with a via onto every M6 pin of their net that
# they cross. Over an edge clock pin they stop 1 um short of it, so the
# router keeps its way to the pin. A slice whose middle already has a strap
# of each net is left alone. No signal wire of the routed top lies on M7
# within 3 um of a slice's middle (run 23), and detailed routing follows.
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set strap_width [to_dbu 0.544]
set spacing [to_dbu 0.128]
set pair_width [expr {2 * $strap_width + $spacing}]
set pin_clearance [to_dbu 1.0]

set via ""
foreach candidate [$block getVias] {
  if {[string match via6_7_544_288_* [$candidate getName]]} {
    set via $candidate
    break
  }
}
if {$via eq ""} {
  utl::error FLW 945 "no M6 to M7 via of the strip grid to reuse"
}

proc m7_straps {block m7} {
  set boxes {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m7} {
          lappend boxes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

set added 0
foreach slice [instances_of_master rob_slice] {
  set box [$slice getBBox]
  lassign [$slice getLocation] origin_x origin_y
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]

  # Edge clock pins near the middle shorten the straps.
  set low [$box yMin]
  set high [$box yMax]
  foreach iterm [$slice getITerms] {
    if {[lsearch {clk ring_clk} [[$iterm getMTerm] getName]] < 0} continue
    set pin [$iterm getBBox]
    if {abs(([$pin xMin] + [$pin xMax]) / 2 - $middle) > [to_dbu 4.0]} continue
    if {[$pin yMin] - [$box yMin] < $pin_clearance} {
      set low [expr {max($low, [$pin yMax] + $pin_clearance)}]
    }
    if {[$box yMax] - [$pin yMax] < $pin_clearance} {
      set high [expr {min($high, [$pin yMin] - $pin_clearance)}]
    }
  }

  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set straps [m7_straps $block $m7]

    # A strap of the net within 0.5 um of the middle is enough.
    set nearest ""
    foreach strap $straps {
      lassign $strap name x1 y1 x2 y2
      if {$name ne [$net getName] || $y2 < [$box yMax] - $pin_clearance || $y1 > $low + $pin_clearance} continue
      set distance [expr {$middle < $x1 ? $x1 - $middle : ($middle > $x2 ? $middle - $x2 : 0)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest <= [to_dbu 0.5]} continue

    # The pair is centred on the middle and moves by up to 2.5 um until it
    # keeps the spacing to every strap already there.
    set placed ""
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 10 -10 12 -12 15 -15 18 -18 21 -21 25 -25} {
      set left [expr {$middle - $pair_width / 2 + $step * [to_dbu 0.1]}]
      set right [expr {$left + $pair_width}]
      set clear 1
      foreach strap $straps {
        lassign $strap name x1 y1 x2 y2
        if {$y2 < $low || $y1 > $high} continue
        if {$x1 < $right + $spacing && $left - $spacing < $x2} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set placed $left
        break
      }
    }
    if {$placed eq ""} {
      utl::warn FLW 946 "No room for a [$net getName] strap pair within 2.5 um of the middle of [$slice getName],\
        whose nearest strap is [format %.2f [to_um $nearest]] um from it."
      continue
    }

    set swire [lindex [$net getSWires] 0]
    set vias 0
    foreach strap_left [list $placed [expr {$placed + $strap_width + $spacing}]] {
      set strap_right [expr {$strap_left + $strap_width}]
      odb::dbSBox_create $swire $m7 $strap_left $low $strap_right $high STRIPE
      foreach iterm [$slice getITerms] {
        if {[$iterm getNet] ne $net} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] ne "M6"} continue
            if {$origin_x + [$geometry xMin] > $strap_left || $origin_x + [$geometry xMax] < $strap_right} continue
            set pin_y [expr {$origin_y + ([$geometry yMin] + [$geometry yMax]) / 2}]
            if {$pin_y < $low || $pin_y > $high} continue
            odb::dbSBox_create $swire $via [expr {$strap_left + $strap_width / 2}] $pin_y STRIPE
            incr vias
          }
        }
      }
    }
    utl::info FLW 947 "[$net getName] middle straps over [$slice getName] at [to_um $placed] um,\
      [format %.2f [expr {[to_um $nearest]}]] um from the nearest, with $vias vias."
    incr added
  }
}
utl::info FLW 948 "Middle strap pairs drawn: $added."
