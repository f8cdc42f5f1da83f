# CLOCK TREE
# BUFx12 roots with leaves clustered near the registers. Each slice's clk pin
# is a sink with the slice's own insertion delay from its Liberty view, so
# the builder balances the top's registers against the slice registers. The
# slices' ring_clk pins hang on taps of their own (top_cts_prepare.tcl).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_prepare.tcl

# Repair after the tree runs in the hook, once the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_repair.tcl
export FLOW_SDC = $(PROJECT_ROOT)/constraints/rob_top_flow.sdc


# WIRE ESTIMATES
# This flow reads its wire estimates from LAYER_PARASITICS_FILE and not from
# SET_RC_TCL, so without this line every stage kept the platform's clock wire
# of 51 ohm/um, and the slices' trunk read 90 ps slower at each corner than
# on M5. The top takes the M5 estimate from the clock tree on.
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/scripts/set_rc.tcl
