# CELL AREA BY BIN
# Sums the placed cells' area in 10 x 10 um bins of a database, by unit, for
# the bins whose lower-left corner lies in the window given in um:
#   openroad -exit -no_init -threads 1 flow/scripts/cell_area_bins.tcl
# with BIN_DB (the database) and BIN_WINDOW ("x0 y0 x1 y1") in the
# environment. Fillers, tap cells and decaps are left out. Registers keep
# their unit's name; unnamed logic and the flow's buffers count as logic, and
# a cell with "hold" in its name as a hold buffer.
foreach name {BIN_DB BIN_WINDOW} {
  if {![info exists ::env($name)]} {
    puts stderr "cell_area_bins.tcl: $name is not set"
    exit 1
  }
}
lassign $::env(BIN_WINDOW) wx0 wy0 wx1 wy1
read_db $::env(BIN_DB)
set block [ord::get_db_block]
set units {hold *hold* release *u_release_east* spill *u_spill_east* release_west *u_release_west*
  spill_west *u_spill_west* sack *g_sack*}
set bins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set mname [$master getName]
  if {[$master isBlock] || [string match *FILL* $mname] || [string match *TAP* $mname] ||
      [string match *DECAP* $mname]} continue
  set box [$inst getBBox]
  set bx [expr {([$box xMin] + [$box xMax]) / 2 / 10000 * 10}]
  set by [expr {([$box yMin] + [$box yMax]) / 2 / 10000 * 10}]
  if {$bx < $wx0 || $bx >= $wx1 || $by < $wy0 || $by >= $wy1} continue
  set unit logic
  foreach {label pattern} $units {
    if {[string match $pattern [$inst getName]]} {
      set unit $label
      break
    }
  }
  set area [expr {double([$box getDX]) * [$box getDY] / 1e6}]
  dict set bins "$bx $by" $unit [expr {([dict exists $bins "$bx $by" $unit] ? [dict get $bins "$bx $by" $unit] : 0) + $area}]
}
puts "bin (x y, um) total %: by unit %"
foreach key [lsort -dictionary [dict keys $bins]] {
  set total 0
  set parts {}
  foreach {unit area} [dict get $bins $key] {
    set total [expr {$total + $area}]
    lappend parts [format "%s %.0f" $unit $area]
  }
  puts [format "%-9s %3.0f: %s" $key $total [join $parts {, }]]
}
