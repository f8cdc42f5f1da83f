# UNIT MODULES
# Read by the flow's canonicalize step as SYNTH_CANONICALIZE_TCL. Only the
# unit modules keep their hierarchy, so the flow's flattening leaves each unit
# a module of its own and merges everything below it into it.
if { ![info exists ::env(UNIT_MODULES)] || [llength $::env(UNIT_MODULES)] == 0 } {
  error "unit_hierarchy: UNIT_MODULES is not set"
}

proc design_modules {} {
  set listing [yosys tee -q -s result.string ls]
  return [lrange [regexp -all -inline {\S+} $listing] 2 end]
}

proc module_base { name } {
  if { ![regexp {^(?:\$paramod(?:\$[0-9a-f]+)?\\)?([A-Za-z_][A-Za-z0-9_]*)} $name -> base] } {
    return ""
  }
  return $base
}

# A backslash in a selection is taken as an escape, so each one is matched by
# a single-character wildcard.
proc selection_name { name } {
  return [string map {\\ ?} $name]
}

# RENAMES
# Two units can be built from one module with different parameters (the
# release and spill merges), so such a unit is named after the instance that
# holds it. Each entry is parent/instance=unit.
if { [info exists ::env(UNIT_RENAME)] } {
  foreach entry $::env(UNIT_RENAME) {
    if { ![regexp {^([A-Za-z0-9_]+)/([A-Za-z0-9_]+)=([A-Za-z0-9_]+)$} $entry -> parent instance unit] } {
      error "unit_hierarchy: cannot read UNIT_RENAME entry $entry"
    }
    set type ""
    foreach name [design_modules] {
      if { [module_base $name] ne $parent } {
        continue
      }
      set dump [yosys tee -q -s result.string dump [selection_name $name]/$instance]
      regexp {cell (\S+) } $dump -> type
    }
    if { $type eq "" } {
      error "unit_hierarchy: no instance $instance in $parent"
    }
    yosys rename $type $unit
    yosys chtype -set $unit t:[selection_name $type]
  }
  yosys hierarchy -check -top $::env(DESIGN_NAME)
}

# KEPT MODULES
set found {}

foreach name [design_modules] {
  set base [module_base $name]
  if { [lsearch -exact $::env(UNIT_MODULES) $base] < 0 } {
    continue
  }
  yosys setattr -mod -set keep_hierarchy 1 [selection_name $name]
  lappend found $base
}

foreach base $::env(UNIT_MODULES) {
  if { [lsearch -exact $found $base] < 0 } {
    error "unit_hierarchy: no module $base in the design"
  }
}
puts "unit_hierarchy: kept [llength $found] modules"
