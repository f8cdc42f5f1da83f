set mode_sdc $::env(HANDOFF_MODE_SDC)
set output_sdc $::env(HANDOFF_SDC)
foreach file [list {*}$::env(HANDOFF_LIBS) $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $mode_sdc] {
  if {![file isfile $file]} {
    error "write_handoff: missing input $file"
  }
}

# DATABASE AND PARASITICS
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# MODE CONSTRAINTS
# Read as sign-off reads them, with the built tree, so that every port delay
# counts from the mean clock arrival of this layout.
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# FIGURES
# The port delays count from the mean clock arrival at the registers.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "HANDOFF figures setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]\
  hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
foreach clock {clk ring_clk} {
  puts "HANDOFF arrival $clock [format %.1f [mean_clock_arrival $clock]]"
}

# STANDALONE SDC
file mkdir [file dirname $output_sdc]
write_sdc -no_timestamp $output_sdc

# TOP ABSTRACT
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
