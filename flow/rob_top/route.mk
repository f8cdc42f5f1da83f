# GLOBAL ROUTE
# Clock nets keep to M4 and above, where their wires are estimated.
export MIN_CLK_ROUTING_LAYER = M4

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64
export SKIP_REPORT_METRICS = 1

# The repair after global routing is skipped. With the tree of run 16 its
# hold pass did 770 of about 14,000 endpoints in 13 minutes. Run 18 closed
# hold in the tree step but missed setup by 104 ps at sign-off, so this is
# the next setting to try.
export SKIP_INCREMENTAL_REPAIR = 1
