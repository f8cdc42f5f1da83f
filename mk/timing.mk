TIMING_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TIMING_BUILD = $(TIMING_ROOT)/build/timing
TIMING_THREADS = 1
level_results = $(TIMING_ROOT)/build/flow/$(1)/results/asap7/$(1)/base

# KIT LIBERTY
# The slice's flow gives the corner's kit views (LVT, SLVT and the RVT port
# driver) and the SRAM views, never a slice abstract.
timing_libs = $(shell MAKEFLAGS= make --no-print-directory -s -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TIMING_ROOT)/flow/rob_slice/config.mk WORK_HOME=$(TIMING_BUILD)/orfs \
  print-$(1)_LIB_FILES | sed -e 's/^$(1)_LIB_FILES://')

# FLAT TIMING
# The netlists and SPEF that sign-off writes for each level (its corners SS
# and FF), or with FLAT_SOURCE=flow the flow's own results, whose one SPEF
# serves both corners.
FLAT_SOURCE ?= signoff
FLAT_VARIANT ?= a
ifeq ($(FLAT_SOURCE),flow)
flat_netlist = $(call level_results,$(1))/6_final.v
flat_spef = $(call level_results,$(1))/6_final.spef
else
flat_netlist = $(TIMING_ROOT)/build/signoff/$(1)-$(FLAT_VARIANT)/layout/final.v
flat_spef = $(TIMING_ROOT)/build/signoff/$(1)-$(FLAT_VARIANT)/parasitics/$(if $(filter slow,$(2)),SS,FF).spef
endif

# THE TOP'S CONSTRAINTS
# Each run reads the top's SDC for its mode and corner as write_sdc writes it
# from the top's final database (flow/scripts/write_handoff.tcl, as the
# hand-off does): plain numbers, each port delay counting from the reference
# register that the top's own timing picks, so the flat run keeps the port
# budgets that the top signs off and hands off. The mode SDC read in the
# flat session took its mean over the slices' registers and the SRAMs' clock
# pins too, 18 to 22 ps earlier at SS on rev A (runs/top_eco.rst, run 35).
flat_variant_suffix = $(if $(filter b,$(FLAT_VARIANT)),-b)
flat_top_results = $(TIMING_ROOT)/build/flow/rob_top$(flat_variant_suffix)/results/asap7/rob_top/base
flat_top_libs = $(shell MAKEFLAGS= make --no-print-directory -s -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TIMING_ROOT)/flow/rob_top/config.mk WORK_HOME=$(TIMING_BUILD)/orfs ROB_VARIANT=$(FLAT_VARIANT) \
  print-$(1)_LIB_FILES | sed -e 's/^$(1)_LIB_FILES://')
flat_sdc = $(TIMING_BUILD)/sdc/rob_top_$(1)_$(if $(filter slow,$(2)),SS,FF).sdc
# Mode, corner
flat_sdc_write = mkdir -p $(TIMING_BUILD)/sdc && \
  HANDOFF_LIBS='$(call flat_top_libs,$(if $(filter slow,$(2)),SLOW,FAST))' \
  HANDOFF_DB=$(flat_top_results)/6_final.odb HANDOFF_SPEF=$(flat_top_results)/6_final.spef \
  HANDOFF_MODE_SDC=$(TIMING_ROOT)/constraints/rob_top_$(1).sdc HANDOFF_SDC=$(call flat_sdc,$(1),$(2)) \
  openroad -exit -no_init -no_splash -threads $(TIMING_THREADS) $(TIMING_ROOT)/flow/scripts/write_handoff.tcl \
  > $(TIMING_BUILD)/sdc_$(1)_$(2).log 2>&1 || { echo "flat timing: no SDC written, see $(TIMING_BUILD)/sdc_$(1)_$(2).log"; false; }

# One run: mode, corner, slice SPEF, name of the run
flat_run = FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_LIBS='$(call timing_libs,$(if $(filter slow,$(2)),SLOW,FAST))' \
  FLAT_SLICE_NETLIST=$(call flat_netlist,rob_slice) FLAT_TOP_NETLIST=$(call flat_netlist,rob_top) \
  FLAT_SLICE_SPEF=$(3) FLAT_TOP_SPEF=$(call flat_spef,rob_top,$(2)) \
  FLAT_SDC=$(call flat_sdc,$(1),$(2)) FLAT_REPORT=$(TIMING_BUILD)/$(4).rpt \
  sta -no_splash -no_init -threads $(TIMING_THREADS) -exit $(TIMING_ROOT)/scripts/flat_timing.tcl \
  > $(TIMING_BUILD)/$(4).log 2>&1

.PHONY: flat-timing flat-timing-broken
flat-timing:
	@mkdir -p $(TIMING_BUILD)
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast, \
	  echo "flat timing $(mode) $(corner)"; \
	  rm -f $(call flat_sdc,$(mode),$(corner)); \
	  { $(call flat_sdc_write,$(mode),$(corner)); } || status=1; \
	  $(call flat_run,$(mode),$(corner),$(call flat_spef,rob_slice,$(corner)),flat_$(mode)_$(corner)) || status=1; \
	  grep -E '^(FLAT|FAIL)|^Error' $(TIMING_BUILD)/flat_$(mode)_$(corner).log || status=1;)) \
	exit $$status

# Two broken inputs must each fail for their own reason: a slice SPEF that is
# not there, and one that lost every tenth net.
flat-timing-broken:
	@mkdir -p $(TIMING_BUILD)
	@rm -f $(call flat_sdc,func,slow)
	@$(call flat_sdc_write,func,slow)
	@if $(call flat_run,func,slow,$(TIMING_BUILD)/no_such.spef,flat_broken_missing); then \
	  echo "flat timing passed without the slice SPEF"; exit 1; fi
	@grep -E '^Error' $(TIMING_BUILD)/flat_broken_missing.log
	@grep -q 'missing input $(TIMING_BUILD)/no_such.spef' $(TIMING_BUILD)/flat_broken_missing.log || \
	  { echo "flat timing failed, but not on the missing slice SPEF"; exit 1; }
	@echo "flat timing rejected the missing slice SPEF, as it must"
	@awk '/^\*D_NET/ {count++; skip = (count % 10 == 0)} !skip {print} /^\*END/ {skip = 0}' \
	  $(call flat_spef,rob_slice,slow) > $(TIMING_BUILD)/slice_cut.spef
	@if $(call flat_run,func,slow,$(TIMING_BUILD)/slice_cut.spef,flat_broken_cut); then \
	  echo "flat timing passed a slice SPEF without every tenth net"; exit 1; fi
	@grep -E '^(FLAT|FAIL)|^Error' $(TIMING_BUILD)/flat_broken_cut.log
	@grep -q '^FAIL.*u_slice0: [0-9]* nets without parasitics' $(TIMING_BUILD)/flat_broken_cut.log || \
	  { echo "flat timing failed, but not on the nets cut from the slice SPEF"; exit 1; }
	@echo "flat timing rejected the cut slice SPEF, as it must"

# PORT-REGISTER CLOCKS
# The level's routed database when there is one, else the one after the
# clock tree. A placed database has no tree and must fail.
clock_db = $(firstword $(wildcard $(call level_results,$(1))/6_final.odb) $(call level_results,$(1))/4_cts.odb)
clock_run = $(call orfs,$(1)) NUM_CORES=$(TIMING_THREADS) run RUN_SCRIPT=$(TIMING_ROOT)/scripts/clock_ports.tcl \
  LOG_DIR=$(TIMING_BUILD)/logs RUN_LOG_NAME_STEM=$(3) CLOCK_DB=$(2) CLOCK_CORNER=$(4) \
  CLOCK_REPORT=$(TIMING_BUILD)/$(3).rpt > /dev/null

.PHONY: clock-ports clock-ports-broken
clock-ports:
	@mkdir -p $(TIMING_BUILD)/logs
	@status=0; \
	$(foreach corner,slow fast, \
	  $(call clock_run,$(LEVEL),$(call clock_db,$(LEVEL)),clock_ports_$(LEVEL)_$(corner),$(corner)) || status=1; \
	  grep -E '^(CLOCK|FAIL)|^Error' $(TIMING_BUILD)/logs/clock_ports_$(LEVEL)_$(corner).log || status=1;) \
	exit $$status

clock-ports-broken:
	@mkdir -p $(TIMING_BUILD)/logs
	@if $(call clock_run,rob_slice,$(call level_results,rob_slice)/3_place.odb,clock_ports_broken,slow); then \
	  echo "clock_ports passed a placed slice without a clock tree"; exit 1; fi
	@grep -E '^(CLOCK|FAIL)|^Error' $(TIMING_BUILD)/logs/clock_ports_broken.log
	@grep -q '^FAIL.*the tree is not built' $(TIMING_BUILD)/logs/clock_ports_broken.log || \
	  { echo "clock_ports failed, but not on the missing tree"; exit 1; }
	@echo "clock_ports rejected the placed slice, as it must"
