include $(dir $(lastword $(MAKEFILE_LIST)))../asap7.mk

# DESIGN
export DESIGN_NAME = rob_top
export DESIGN_NICKNAME = rob_top
TOP_FILE_LIST ?= $(PROJECT_ROOT)/rtl/files_top.f
export VERILOG_FILES = $(call read_file_list,$(TOP_FILE_LIST))
export SDC_FILE = $(PROJECT_ROOT)/constraints/rob_top_flow.sdc

# SLICE ABSTRACT
# The slice is read as a block from its abstract, so its RTL in the file list
# gives way to the Liberty view.
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/flow/rob_slice$(VARIANT_SUFFIX)/views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/rob_slice.lef
BLOCK_LIBS_SLOW = $(SLICE_VIEWS)/rob_slice_slow.lib
BLOCK_LIBS_FAST = $(SLICE_VIEWS)/rob_slice_fast.lib
export ADDITIONAL_LIBS += $(BLOCK_LIBS_SLOW)

# SLICE LAYOUT
# The routed slice's GDS is merged once it exists. Until then the slice cell
# stays empty in the top's GDS. The SRAMs inside the slice have no layout.
SLICE_GDS ?= $(PROJECT_ROOT)/build/flow/rob_slice$(VARIANT_SUFFIX)/results/asap7/rob_slice/base/6_final.gds
ifneq ($(wildcard $(SLICE_GDS)),)
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*
else
export GDS_ALLOW_EMPTY = rob_slice|fake.*
endif

include $(addprefix $(PROJECT_ROOT)/flow/rob_top/,floorplan.mk place.mk cts.mk route.mk)
