source $::env(PROJECT_ROOT)/constraints/rob_slice_func.sdc

# SCAN PATHS
# The flow leaves scan enable and test mode free, so that repair also sees
# hold on the shift paths. Each sign-off mode holds them by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# FANOUT
# Repair buffers every net to at most 48 loads. Enable and select nets of 60 to
# 100 loads (write buffer entries, counter snapshot) reached 250 to 342 ps of
# extracted slew at FF against 320 ps, though repair had passed them. Most of
# the worst net's resistance lies in the vias to its pins. No net of 48 loads
# or fewer came above 235 ps.
set_max_fanout 48 [current_design]
