# OUTLINE
# A strip with the slices in one row along the north side and the spine along
# the south edge. The die follows the slice abstract: eight slices, six 10 um
# channels, the 20 um stem and the slice halos across, and the slice, its halo
# and the 25 um spine up, each rounded up to the site and row grid inside a
# 0.54 um margin. The spine height comes from the track count of rev B's
# nets at the busiest cut (specification, floorplan).
SLICE_LEF = $(SLICE_VIEWS)/rob_slice.lef
# The sizes are taken once, since ORFS expands its exported variables for
# every command.
ifeq ($(origin TOP_WIDTH),undefined)
TOP_WIDTH := $(shell awk '/^ *SIZE/ {w = 8 * $$2 + 6 * 10 + 20 + 2; printf "%.3f", (int(w / 0.054) + 1) * 0.054 + 1.08; exit}' $(SLICE_LEF))
endif
ifeq ($(origin TOP_HEIGHT),undefined)
TOP_HEIGHT := $(shell awk '/^ *SIZE/ {h = $$4 + 1 + 25; printf "%.3f", (int(h / 0.27) + 1) * 0.27 + 1.08; exit}' $(SLICE_LEF))
endif
export TOP_WIDTH TOP_HEIGHT
export DIE_AREA := 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA := $(shell awk 'BEGIN {printf "0.54 0.54 %.3f %.3f", $(TOP_WIDTH) - 0.54, $(TOP_HEIGHT) - 0.54}')

# SLICES AND PINS
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/top_io.tcl

# SCAN
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# POWER GRID AND LAYERS
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_pdn_centre.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
