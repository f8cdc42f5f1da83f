# PLATFORM
export PLATFORM = asap7
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export KIT_DIR = $(FLOW_HOME)/platforms/asap7

# VARIANT
# Rev A is variant a and rev B variant b of both levels, from the same RTL.
# The parameter SACK_EXPORT at the top of each level selects rev B's SACK
# export; variant a keeps the RTL's default value, so that its netlist is the
# one that rev A closed on. Variant b builds in a folder of its own.
ROB_VARIANT ?= a
VARIANT_SUFFIX = $(if $(filter b,$(ROB_VARIANT)),-b)
ifeq ($(ROB_VARIANT),b)
export VERILOG_TOP_PARAMS = SACK_EXPORT 1
endif

# RTL read from the file list kept beside the sources
read_file_list = $(foreach f,$(shell sed -e 's/\#.*//' -e '/^[+-]/d' $(1)),$(if $(filter /%,$(f)),$(f),$(PROJECT_ROOT)/$(f)))

# SYNTHESIS
# Synthesis maps at the slow corner. LVT comes first, so flops and clock
# buffers are LVT and SLVT is left to repair.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1100
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_MEMORY_MAX_BITS = 16384

# DFFHQx4 has no scan twin, and the RVT library is loaded only for the port
# driver that the SDC names. The platform sets this list with '=', so it is
# overridden here.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
export DONT_USE_CELLS

# Port driver of the SDC
PORT_DRIVER_LIB = $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
export ADDITIONAL_LIBS += $(call PORT_DRIVER_LIB,SS)

# CORNERS
# Placement, clock tree and routing repair setup at SS and hold at FF. Each
# level names its blocks' views for both corners (BLOCK_LIBS_SLOW and
# BLOCK_LIBS_FAST); the SRAMs have one typical view, which serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call PORT_DRIVER_LIB,SS) $(BLOCK_LIBS_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call PORT_DRIVER_LIB,FF) $(BLOCK_LIBS_FAST)

# WIRE ESTIMATES
# Clock nets are estimated on M5, where the tree is routed, and not at the
# platform's mean of 51 ohm/um. The flow's stages read their estimate from
# LAYER_PARASITICS_FILE and never from SET_RC_TCL, which only the project's
# own scripts read: until both named the script, every stage of both levels
# kept the platform's clock wire (the top's slice trunk read 90 ps slow).
override SET_RC_TCL = $(PROJECT_ROOT)/flow/scripts/set_rc.tcl
export SET_RC_TCL
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/scripts/set_rc.tcl

# REPAIR MARGINS
# Hold keeps 15 ps, since flat timing reads hold inside a block a few ps worse
# than the block alone. Setup keeps 20 ps for the step from estimated to
# extracted wires.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 20

# RUN
export NUM_CORES ?= 6
export SKIP_REPORT_METRICS ?= 0
