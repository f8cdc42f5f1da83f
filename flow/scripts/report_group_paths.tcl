# CLOCK ARRIVALS IN ONE GROUP BY CLOCK PATH
# Reads a top database on its global routes (GROUPS_DB, a file of the
# level's results) and sorts the registers below one group root
# (GROUP_ROOT, for example clk_top_east_root) into classes by unit, by the
# number of clock gates and by the number of the tree builder's delay
# buffers (delaybuf_*) on their clock path, with each class's clk arrival
# at FF on the global routes (mean, earliest, latest, in ps). Run as
#   make -f mk/flow.mk flow-group-paths ROB_VARIANT=b GROUP_ROOT=clk_top_east_root
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GROUPS_DB) 5_1_grt.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set root [$block findInst $::env(GROUP_ROOT)]
if {$root eq "NULL"} {
  utl::error FLW 939 "Group paths: no instance $::env(GROUP_ROOT)."
}
set found {}
set stack [list [list [[$root findITerm Y] getNet] 0 0]]
while {[llength $stack]} {
  set stack [lassign $stack item]
  lassign $item net delays gates
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      dict set found [$inst getName] [list $delays $gates]
      continue
    }
    set d [expr {$delays + [string match delaybuf* [$inst getName]]}]
    set g [expr {$gates + [string match ICG* [$master getName]]}]
    foreach other [$inst getITerms] {
      if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
        lappend stack [list [$other getNet] $d $g]
      }
    }
  }
}
estimate_parasitics -global_routing
lassign [::clock_arrival::measure clk] name pins means
set classes {}
set timed 0
dict for {pin corners} $pins {
  set inst [[[sta::sta_to_db_pin $pin] getInst] getName]
  if {![dict exists $found $inst]} continue
  lassign [dict get $found $inst] d g
  set unit other
  foreach prefix {u_release_east u_spill_east u_release_west u_spill_west g_sack u_axi_master} {
    if {[string match $prefix* $inst]} {
      set unit $prefix
      break
    }
  }
  dict lappend classes [format "%-15s %5d %9d" $unit $g $d] [expr {[dict get $corners fast] * 1e12}]
  incr timed
}
if {$timed != [dict size $found]} {
  utl::error FLW 940 "Group paths: $timed of the [dict size $found] registers below $::env(GROUP_ROOT) timed."
}
puts "GROUP $::env(GROUP_ROOT): $timed registers, clk arrival at FF on the global routes of $::env(GROUPS_DB), ps"
puts [format "GROUP %-15s %5s %9s %6s %7s %7s %7s" unit gates delaybufs regs mean min max]
foreach key [lsort [dict keys $classes]] {
  set values [dict get $classes $key]
  puts [format "GROUP %s %6d %7.1f %7.1f %7.1f" $key [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
