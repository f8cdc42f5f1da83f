# CLOCK TREE
# BUFx12 roots with leaves clustered near the registers. The SRAM clock pins
# are joined to the register tree after it is built.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_detach_macros.tcl

# The tree builder's dummy loads are left out. They evened out the leaf loads
# with 360 cells (60 um2, 0.4% of the slice's utilisation), and the tree holds
# its skew without them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -buf_list {$(CTS_BUF_LIST)}

# The chains are stitched again leaf by leaf once the tree stands, which
# saves most of the hold buffers on shift paths.
export SCAN_BY_LEAF = 1

# Scan ports are buffered once the chains reach them.
export SCAN_PORT_BUFFERS = 1

# Slew and capacitance keep a margin of 10% at every repair after the tree, so
# that the fast corner's tighter limits hold after routing.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# Repair after the tree runs in the hook, once the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export FLOW_SDC = $(PROJECT_ROOT)/constraints/rob_slice_flow.sdc
