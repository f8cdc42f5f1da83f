set sdc $::env(HANDOFF_SDC)
foreach file [list {*}$::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $sdc] {
  if {![file isfile $file]} {
    error "handoff_timing: missing input $file"
  }
}

# NETLIST AND PARASITICS
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The SDC must bring its propagated clocks along, since the session sets none.
read_sdc $sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "handoff_timing: clock [get_property $clock full_name] is not propagated by $sdc"
  }
}

# FIGURES
puts "HANDOFF figures setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]\
  hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
