# OUTLINE
# Outline for 51% utilisation of the core less macros and halos, from the
# cell area of the first synthesis (derived in the specification).
export SLICE_WIDTH ?= 123.228
export SLICE_HEIGHT ?= 161.460
export DIE_AREA := 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA := $(shell awk 'BEGIN {printf "0.54 0.54 %.3f %.3f", $(SLICE_WIDTH) - 0.54, $(SLICE_HEIGHT) - 0.54}')

# MACROS AND PINS
# Macro pins are on the east or west edge, so the north and south sides,
# which carry no pins, keep a halo of 1 um.
export MACRO_PLACE_HALO = 2 1
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/slice_io.tcl

# SCAN
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# POWER GRID AND LAYERS
export PDN_TCL = $(FLOW_SCRIPTS)/slice_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
