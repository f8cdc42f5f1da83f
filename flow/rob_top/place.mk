# GLOBAL PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_scan_stitch.tcl

# PINS
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# DETAILED PLACEMENT
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_legalise.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_connect.tcl
