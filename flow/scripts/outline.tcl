# Placement grows the synthesised cell area by about 10% (scan swap and
# repair buffers less the buffers that floorplan repair removes), and
# the banks and context tables with their halos take about 5,000 um2 of the
# core. The outline keeps the first cut's ratio of 96 to 126 um.
set target 0.51
set growth 1.10
set keepout 5000.0
set ratio [expr {96.0 / 126.0}]
set site 0.054
set row 0.27
set margin 0.54

set handle [open [lindex $argv 0]]
set area 0.0
set cells 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(\d+)\s+([0-9.Ee+-]+)\s+\S+_ASAP7_75t_\S+} $line -> count cell_area]} {
    incr cells $count
    set area [expr {$area + $cell_area}]
  }
}
close $handle

set core [expr {$area * $growth / $target + $keepout}]
set core_width [expr {ceil(sqrt($core * $ratio) / $site) * $site}]
set core_height [expr {ceil($core / $core_width / $row) * $row}]
puts [format "cells %d, cell area %.0f um2, core %.0f um2" $cells $area $core]
puts [format "SLICE_WIDTH=%.3f SLICE_HEIGHT=%.3f" \
  [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
