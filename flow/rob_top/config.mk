include $(dir $(lastword $(MAKEFILE_LIST)))../asap7.mk

# DESIGN
export DESIGN_NAME = rob_top
export DESIGN_NICKNAME = rob_top
TOP_FILE_LIST ?= $(PROJECT_ROOT)/rtl/files_top.f
export VERILOG_FILES = $(call read_file_list,$(TOP_FILE_LIST))
export SDC_FILE = $(PROJECT_ROOT)/constraints/rob_top_func.sdc

# SLICE ABSTRACT
# The slice is read as a block from its abstract, so its RTL in the file list
# gives way to the Liberty view.
SLICE_VIEWS = $(PROJECT_ROOT)/build/flow/rob_slice/views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/rob_slice.lef
export ADDITIONAL_LIBS += $(SLICE_VIEWS)/rob_slice_slow.lib
export GDS_ALLOW_EMPTY = rob_slice fake.*

include $(PROJECT_ROOT)/flow/rob_top/floorplan.mk $(PROJECT_ROOT)/flow/rob_top/place.mk
