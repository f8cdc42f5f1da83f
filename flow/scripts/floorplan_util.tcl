proc to_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc to_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc master_width {master_name} {
  return [to_um [[[ord::get_db] findMaster $master_name] getWidth]]
}

proc master_height {master_name} {
  return [to_um [[[ord::get_db] findMaster $master_name] getHeight]]
}

# Snap the lower left corner down onto the site and row grid of the core.
proc place_on_grid {inst x y orient} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [to_um [$site getWidth]]
  set row_height [to_um [$site getHeight]]
  set left [to_um [$core xMin]]
  set bottom [to_um [$core yMin]]
  set x [expr {$left + floor(($x - $left) / $site_width + 1e-6) * $site_width}]
  set y [expr {$bottom + floor(($y - $bottom) / $row_height + 1e-6) * $row_height}]
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc set_halo {inst halo_x halo_y} {
  if {[$inst getHalo] eq "NULL"} {
    odb::dbBox_create $inst [to_dbu $halo_x] [to_dbu $halo_y] [to_dbu $halo_x] [to_dbu $halo_y]
  }
}

# Lowest and highest y of the given instances' outlines, in microns.
proc vertical_extent {insts} {
  set low {}
  set high {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend low [to_um [$box yMin]]
    lappend high [to_um [$box yMax]]
  }
  return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

# Ports of the design whose names match any of the patterns.
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}
