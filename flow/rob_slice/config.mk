include $(dir $(lastword $(MAKEFILE_LIST)))../asap7.mk

# DESIGN
export DESIGN_NAME = rob_slice
export DESIGN_NICKNAME = rob_slice
SLICE_FILE_LIST ?= $(PROJECT_ROOT)/rtl/files_slice.f
export VERILOG_FILES = $(call read_file_list,$(SLICE_FILE_LIST))
export SDC_FILE = $(PROJECT_ROOT)/constraints/rob_slice_flow.sdc

# SYNTHESIS
# State registers keep their RTL encoding. The FSM pass recoded the job kind
# one-hot under its RTL name, so the RTL comparison paired bits of different
# meaning.
export SYNTH_ARGS = -noabc -nofsm

# Registers that share a load enable of 8 bits or more get a clock gate in
# place of a hold multiplexer a bit, for the slice's utilisation
# (specification, Utilisation). ABC keeps its timing-driven mapping: mapped
# for area, the slice took 0.9 points less after the clock tree, but its
# units, each mapped on its own, came to 13.7% above the flat synthesis,
# beyond the 10% within which the unit table reads against the layout.
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth_clock_gates.tcl
export CLOCK_GATE_MIN_BITS = 8

# MACROS
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef
BLOCK_LIBS_SLOW = $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib
BLOCK_LIBS_FAST = $(BLOCK_LIBS_SLOW)
export ADDITIONAL_LIBS += $(BLOCK_LIBS_SLOW)
export GDS_ALLOW_EMPTY = fake.*

include $(addprefix $(PROJECT_ROOT)/flow/rob_slice/,floorplan.mk place.mk cts.mk route.mk)
