# CLOCK TREE
# BUFx12 roots with leaves clustered near the registers. The builder makes
# the trees of the top's own registers and clock gates only. The slices' clk
# pins are taken off the net before the tree (top_cts_prepare.tcl) and fed
# afterwards from a trunk of their own, which is balanced with the top's
# groups on each slice's insertion delay from its Liberty view
# (top_clock_trunk.tcl). The slices' ring_clk pins hang on taps of their own
# (top_cts_prepare.tcl).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40

# Long tree wires along the strip get a buffer every 60 um. Without them the
# builder's long leaf wires gave 270 register clock pins over 60 ps of slew at
# the typical corner (run 18).
export CTS_BUF_DISTANCE = 60
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_prepare.tcl

# Repair after the tree runs in the hook, once the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_repair.tcl
export FLOW_SDC = $(PROJECT_ROOT)/constraints/rob_top_flow.sdc


# Slew and capacitance keep a margin of 10% at every repair after the tree, so
# that the fast corner's tighter limits hold after routing.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
