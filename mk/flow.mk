FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD = $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 6
LEVEL ?= rob_slice
LEVELS ?= rob_slice rob_top

# Variant a (rev A) builds in build/flow/LEVEL, variant b (rev B) in
# build/flow/LEVEL-b, from the same files.
ROB_VARIANT ?= a
VARIANT_SUFFIX = $(if $(filter b,$(ROB_VARIANT)),-b)
flow_dir = $(FLOW_BUILD)/$(1)$(VARIANT_SUFFIX)

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(call flow_dir,$(1)) ROB_VARIANT=$(ROB_VARIANT) \
  NUM_CORES=$(FLOW_THREADS) $(FLOW_OVERRIDES) $(PIN_SETTINGS) $(call level_settings,$(1))

# Both revisions keep the pins of rev A's signed-off layout at both levels:
# the floorplan and the placement place every pin from the list written from
# that database, in place of the pin regions and the pin placer, so a new
# netlist cannot move a pin.
PIN_SETTINGS = POST_MACRO_PLACE_TCL=$(FLOW_ROOT)/flow/scripts/pins_rev_a.tcl \
  PRE_IO_PLACEMENT_TCL=$(FLOW_ROOT)/flow/scripts/pins_rev_a.tcl
variant_pin_inputs = flow/scripts/pins_rev_a.tcl flow/$(1)/pins_rev_a.tcl

# Rev B's top carries the SACK merge in the same strip as rev A's logic, and
# its global route overflowed on M4 and M6 where the strip's M5 straps drop
# onto every rail (run 27). It gets a strip grid, a placement density and a
# global-route layer adjustment of its own (specification, Rev B's strip).
# These settings are part of each later stage's key, and variant a's keys do
# not change.
# Its top ring_clk registers hang on a tap of the slices' tap net (run 29's
# hold into u_slice0, top_cts_prepare_b.tcl), and the clk groups and slices
# are balanced again on the global routes (run 31, top_grt_repair_b.tcl).
# After the global placement, the cells under slices 5 and 6, where the east
# buffers and the SACK merge crowded the detailed route (run 39), are spread
# over the spine's height (top_band_b.tcl). Its grid draws the VSS strap on
# M7 that rev A's grid has in the channel between u_slice2 and u_slice3, so
# that both revisions have the same supply pins (top_pdn_b_channel.tcl).
rob_top_b_settings = PDN_TCL=$(FLOW_ROOT)/flow/scripts/top_pdn_b.tcl \
  POST_PDN_TCL=$(FLOW_ROOT)/flow/scripts/top_pdn_b_channel.tcl FASTROUTE_TCL=$(FLOW_ROOT)/flow/scripts/top_fastroute_b.tcl PLACE_DENSITY=0.65 \
  POST_GLOBAL_PLACE_TCL=$(FLOW_ROOT)/flow/scripts/top_band_b.tcl \
  PRE_CTS_TCL=$(FLOW_ROOT)/flow/scripts/top_cts_prepare_b.tcl \
  POST_GLOBAL_ROUTE_TCL=$(FLOW_ROOT)/flow/scripts/top_grt_repair_b.tcl
# Each stage is keyed on the content of the files that it reads.
rob_top_b_floorplan_inputs = flow/scripts/top_pdn_b.tcl flow/scripts/top_pdn_b_channel.tcl flow/scripts/top_fastroute_b.tcl
rob_top_b_place_inputs = flow/scripts/top_band_b.tcl
rob_top_b_cts_inputs = flow/scripts/top_cts_prepare_b.tcl flow/scripts/top_cts_repair_b.tcl
# A setting that only one stage reads is given to that stage alone, so that
# the other stages' keys stay. Rev B's tree step balances the clock gate
# branches of each group before the repair (top_cts_repair_b.tcl, run 49).
rob_top_b_cts_settings = POST_CTS_TCL=$(FLOW_ROOT)/flow/scripts/top_cts_repair_b.tcl
stage_level_settings = $(if $(filter b,$(ROB_VARIANT)),$($(1)_b_$(2)_settings))
rob_top_b_grt_inputs = flow/scripts/top_grt_repair_b.tcl
# The slice clock tap nets' guides are drawn again before the detailed route,
# with the slices kept out of their M7 columns (top_clock_taps_b.tcl, run 50),
# and the setup misses left on the global routes are mended by VT swaps
# (top_setup_vt_b.tcl, run 59).
rob_top_b_route_settings = PRE_DETAIL_ROUTE_TCL=$(FLOW_ROOT)/flow/scripts/top_clock_taps_b.tcl
rob_top_b_route_inputs = flow/scripts/top_clock_taps_b.tcl flow/scripts/top_setup_vt_b.tcl
level_settings = $(if $(filter b,$(ROB_VARIANT)),$($(1)_b_settings))
level_inputs = $(if $(filter b,$(ROB_VARIANT)),$($(1)_b_$(2)_inputs))
flow_results = $(call flow_dir,$(1))/results/asap7/$(1)/base
flow_reports = $(call flow_dir,$(1))/reports

# Variables given on the command line that change a run (file list, outline)
FLOW_OVERRIDES = $(foreach v,SLICE_FILE_LIST TOP_FILE_LIST SLICE_WIDTH SLICE_HEIGHT SLICE_VIEWS SLICE_GDS,$(if $($(v)),$(v)=$($(v))))

# STAGE INPUTS
flow_common = flow/asap7.mk flow/$(1)/config.mk flow/scripts/set_rc.tcl constraints/$(1)_func.sdc \
  constraints/$(1)_flow.sdc
rob_slice_list = $(or $(SLICE_FILE_LIST),rtl/files_slice.f)
rob_top_list = $(or $(TOP_FILE_LIST),rtl/files_top.f)
flow_rtl = $($(1)_list) $(shell sed -e 's/\#.*//' -e '/^[+-]/d' $(FLOW_ROOT)/$($(1)_list) $($(1)_list) 2>/dev/null)

# The stages after synthesis are keyed on the synthesised netlist without its
# source attributes, which carry the checkout's path and the RTL's line
# numbers, so that an RTL edit that leaves the netlist alone reruns nothing.
netlist_key = $(call flow_dir,$(1))/stamps/netlist.sha
synth_inputs = $(call flow_common,$(1)) $(call flow_rtl,$(1)) $($(1)_blocks) $($(1)_synth_scripts)
rob_slice_synth_scripts = flow/scripts/synth_clock_gates.tcl
rob_top_blocks = $(addprefix $(or $(SLICE_VIEWS),build/flow/rob_slice$(VARIANT_SUFFIX)/views)/,rob_slice.lef rob_slice_slow.lib rob_slice_fast.lib)
# The top's floorplan also reads the slice's views (its LEF places the
# slices and their obstructions, and its Liberty times every later stage),
# which can change while the top's netlist does not.
floorplan_inputs = $(call flow_common,$(1)) flow/$(1)/floorplan.mk flow/scripts/floorplan_util.tcl flow/scripts/scan_swap.tcl \
  $($(1)_floorplan_scripts) $(call variant_pin_inputs,$(1)) $(call level_inputs,$(1),floorplan) $(call netlist_key,$(1)) \
  $($(1)_blocks)
place_inputs = $(call flow_common,$(1)) flow/$(1)/place.mk flow/scripts/floorplan_util.tcl \
  flow/scripts/scan_stitch.tcl flow/scripts/place_connect.tcl $($(1)_place_scripts) $(call level_inputs,$(1),place) \
  $(call flow_dir,$(1))/stamps/floorplan.sha
cts_inputs = $(call flow_common,$(1)) flow/$(1)/cts.mk $($(1)_cts_scripts) $(call level_inputs,$(1),cts) \
  $(call flow_dir,$(1))/stamps/place.sha
# The top's route stage is split: the global route with the flow's repair
# (grt), then the ECO rounds on the global routes and the detailed route.
grt_inputs = $(call flow_common,$(1)) flow/$(1)/route.mk $($(1)_grt_scripts) $(call level_inputs,$(1),grt) \
  $(call flow_dir,$(1))/stamps/cts.sha
route_inputs = $(call flow_common,$(1)) flow/$(1)/route.mk $($(1)_route_scripts) $(call level_inputs,$(1),route) \
  $(call flow_dir,$(1))/stamps/$(or $($(1)_before_route),cts).sha
names_inputs = $(call flow_common,$(1)) flow/scripts/port_net_names.tcl $(call flow_dir,$(1))/stamps/route.sha
eco_inputs = $(call flow_common,$(1)) flow/scripts/routed_eco.tcl flow/scripts/route_eco.tcl flow/scripts/top_clock_taps.tcl flow/scripts/top_centre_straps.tcl flow/scripts/floorplan_util.tcl \
  $(call flow_dir,$(1))/stamps/names.sha
repair_inputs = $(call flow_common,$(1)) flow/scripts/route_repair.tcl flow/scripts/top_clock_taps.tcl flow/scripts/route_eco.tcl \
  $(call flow_dir,$(1))/stamps/eco.sha
final_inputs = $(call flow_common,$(1)) $($(1)_final_blocks) $(call flow_dir,$(1))/stamps/$($(1)_before_final).sha
rob_slice_before_final = names
rob_top_before_final = repair
rob_top_final_blocks = $(or $(SLICE_GDS),build/flow/rob_slice$(VARIANT_SUFFIX)/results/asap7/rob_slice/base/6_final.gds)
rob_slice_cts_scripts = flow/scripts/cts_detach_macros.tcl flow/scripts/cts_repair.tcl flow/scripts/floorplan_util.tcl \
  flow/scripts/scan_stitch.tcl
rob_top_cts_scripts = flow/scripts/top_cts_prepare.tcl flow/scripts/top_cts_repair.tcl flow/scripts/top_clock_trunk.tcl \
  flow/scripts/top_scan_stitch.tcl flow/scripts/top_legalise.tcl flow/scripts/floorplan_util.tcl
rob_slice_floorplan_scripts = flow/scripts/slice_macros.tcl flow/scripts/slice_pins.tcl \
  flow/scripts/slice_io.tcl flow/scripts/slice_pdn.tcl
rob_slice_place_scripts = flow/scripts/slice_pins.tcl
rob_top_grt_scripts = flow/scripts/top_grt_repair.tcl flow/scripts/top_legalise.tcl
rob_top_route_scripts = flow/scripts/route_eco.tcl flow/scripts/top_clock_taps.tcl flow/scripts/top_centre_straps.tcl flow/scripts/floorplan_util.tcl
rob_top_before_route = grt
rob_top_place_scripts = flow/scripts/top_pins.tcl flow/scripts/top_scan_stitch.tcl flow/scripts/top_legalise.tcl
rob_top_floorplan_scripts = flow/scripts/top_macros.tcl flow/scripts/top_pins.tcl \
  flow/scripts/top_io.tcl flow/scripts/top_pdn.tcl flow/scripts/top_pdn_centre.tcl

synth_output = 1_synth.odb
floorplan_output = 2_floorplan.odb
place_output = 3_place.odb
cts_output = 4_cts.odb
grt_output = 5_1_grt.odb
route_output = 5_route.odb
names_output = 5_route.odb
eco_output = 5_route.odb
repair_output = 5_route.odb
final_output = 6_final.gds
synth_steps = do-yosys-canonicalize do-yosys do-1_synth
floorplan_steps = do-floorplan
place_steps = do-place
cts_steps = do-cts
# Rev B's top: the balance and the repair on the global routes run after the
# step, in sessions that read the trunk's guides from its database
# (top_grt_repair_b.tcl).
grt_steps = do-5_1_grt$(if $(and $(filter rob_top,$(LEVEL)),$(filter b,$(ROB_VARIANT))), && $(call orfs,$(LEVEL)) \
  run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/top_grt_repair_b.tcl RUN_LOG_NAME_STEM=5_1_grt_balance GRT_PHASE=drive)
# The ECO sessions time TT as well, for the clock-pin slew and hold there.
eco_corners = CORNERS='slow fast typical' 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(call PORT_DRIVER_LIB,TT) $$(SLICE_VIEWS)/rob_slice_typical.lib'
top_route_steps = run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_1_grt_eco ECO_MODE=global \
  ECO_ROUNDS=3 $(eco_corners) && $(call orfs,$(LEVEL)) $(call stage_level_settings,$(LEVEL),route) \
  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
route_steps = $(if $(filter rob_top,$(LEVEL)),$(top_route_steps),do-route)
names_steps = run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/port_net_names.tcl RUN_LOG_NAME_STEM=5_4_port_net_names
# The routed top's last misses (hold, slew) are mended by one round on the
# routed database, after which the whole top is routed again from its guides
# (routed_eco.tcl); the result is then extracted, timed and reported
# (route_eco.tcl with no rounds).
eco_steps = run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/routed_eco.tcl RUN_LOG_NAME_STEM=5_5_routed_eco ECO_ROUNDS=1 \
  $(eco_corners) && $(call orfs,$(LEVEL)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/route_eco.tcl \
  RUN_LOG_NAME_STEM=5_5_route_eco ECO_ROUNDS=0 $(eco_corners)
# A marker that the routed ECO's detailed route left is mended on its own
# net (route_repair.tcl), and the repaired database is then extracted, timed
# and reported as the routed ECO's was.
repair_steps = run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/route_repair.tcl RUN_LOG_NAME_STEM=5_6_route_repair \
  && if test -f $(call flow_results,$(LEVEL))/5_route.repaired; then $(call orfs,$(LEVEL)) run \
  RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_6_route_eco ECO_ROUNDS=0 $(eco_corners); fi
final_steps = do-finish do-gds

# ONE STAGE
# A stage runs again only when the content of its inputs or its settings
# changes, never for a file's date. Its stamp holds the hash of its inputs,
# and the next stage hashes that stamp with its own, so a change restarts the
# flow at the stage that it touches. Each stage is a make of its own, so the
# hash is taken after the stage before it has written its stamp.
ifdef FLOW_STAGE
stage_stamp := $(call flow_dir,$(LEVEL))/stamps/$(FLOW_STAGE).sha
stage_inputs := $(call $(FLOW_STAGE)_inputs,$(LEVEL))
stage_missing := $(filter-out $(wildcard $(addprefix $(FLOW_ROOT)/,$(filter-out /%,$(stage_inputs))) $(filter /%,$(stage_inputs))),\
  $(addprefix $(FLOW_ROOT)/,$(filter-out /%,$(stage_inputs))) $(filter /%,$(stage_inputs)))
# Stages after synthesis are keyed on the netlist, so a file list given on
# the command line counts only for synthesis.
stage_settings := $(if $(filter synth,$(FLOW_STAGE)),$(FLOW_OVERRIDES),$(filter-out SLICE_FILE_LIST=% TOP_FILE_LIST=%,$(FLOW_OVERRIDES))) \
  $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)
ifneq ($(FLOW_STAGE),synth)
ifneq ($(call level_settings,$(LEVEL)),)
stage_settings += $(call level_settings,$(LEVEL))
endif
ifneq ($(call stage_level_settings,$(LEVEL),$(FLOW_STAGE)),)
stage_settings += $(call stage_level_settings,$(LEVEL),$(FLOW_STAGE))
endif
endif
# The hash names each input by its path under the checkout, and the settings
# with the checkout's path taken out, so that a checkout laid anew elsewhere
# keeps every stage whose inputs' content is unchanged.
stage_hash := $(shell cd $(FLOW_ROOT) && { sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(stage_inputs)); \
  echo '$(subst $(FLOW_ROOT)/,,$(stage_settings))'; } 2>/dev/null | sha256sum | cut -c1-64)
stage_old := $(shell cat $(stage_stamp) 2>/dev/null)
stage_result := $(call flow_results,$(LEVEL))/$($(FLOW_STAGE)_output)

# The hash that a stage would be stamped with, for a stamp whose key changed
# form while its inputs did not.
.PHONY: flow-stage-hash
flow-stage-hash:
	@echo $(stage_hash)

.PHONY: flow-stage
flow-stage:
ifneq ($(stage_missing),)
	@echo "$(LEVEL) $(FLOW_STAGE): missing input $(stage_missing)"; exit 1
endif
ifeq ($(stage_hash)$(wildcard $(stage_result)),$(stage_old)$(stage_result))
	@echo "$(LEVEL) $(FLOW_STAGE): inputs unchanged, keeping $(notdir $(stage_result))"
else
	@mkdir -p $(dir $(stage_stamp))
	rm -f $(stage_stamp)
	$(call orfs,$(LEVEL)) $(call stage_level_settings,$(LEVEL),$(FLOW_STAGE)) $($(FLOW_STAGE)_steps)
	echo $(stage_hash) > $(stage_stamp)
endif
endif

# STAGES
.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-names flow-eco flow-repair flow-final
flow-synth:
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/mk/flow.mk ROB_VARIANT=$(ROB_VARIANT) flow-stage FLOW_STAGE=synth LEVEL=$(LEVEL)
	@# The netlist's source attributes name the RTL by its path under the
	@# checkout: sign-off's rtl check pairs registers with the RTL by them, and
	@# failed on a netlist built in another checkout (510 registers unpaired).
	sed -i -e 's#$(FLOW_ROOT)/##g' $(call flow_results,$(LEVEL))/1_2_yosys.v
	sed -e 's/(\* src = "[^"]*" \*)//g' $(call flow_results,$(LEVEL))/1_2_yosys.v | sha256sum | cut -c1-64 \
	  > $(call netlist_key,$(LEVEL)).new
	cmp -s $(call netlist_key,$(LEVEL)).new $(call netlist_key,$(LEVEL)) || mv $(call netlist_key,$(LEVEL)).new $(call netlist_key,$(LEVEL))
	rm -f $(call netlist_key,$(LEVEL)).new
	@grep -E "Number of cells|Chip area" $(call flow_reports,$(LEVEL))/asap7/$(LEVEL)/base/synth_stat.txt | tail -2

flow-floorplan: flow-synth
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/mk/flow.mk ROB_VARIANT=$(ROB_VARIANT) flow-stage FLOW_STAGE=floorplan LEVEL=$(LEVEL)

flow-place: flow-floorplan
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/mk/flow.mk ROB_VARIANT=$(ROB_VARIANT) flow-stage FLOW_STAGE=place LEVEL=$(LEVEL)
	ln -sf $(call flow_results,$(LEVEL))/3_place.odb $(call flow_dir,$(LEVEL))/placed.odb

flow-cts: flow-place
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/mk/flow.mk ROB_VARIANT=$(ROB_VARIANT) flow-stage FLOW_STAGE=cts LEVEL=$(LEVEL)

flow-grt: flow-cts
ifeq ($(LEVEL),rob_top)
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/mk/flow.mk ROB_VARIANT=$(ROB_VARIANT) flow-stage FLOW_STAGE=grt LEVEL=$(LEVEL)
endif

flow-route: flow-grt
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/mk/flow.mk ROB_VARIANT=$(ROB_VARIANT) flow-stage FLOW_STAGE=route LEVEL=$(LEVEL)

# Port net names are put right on the routed database in place, which is safe
# to repeat.
flow-names: flow-route
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/mk/flow.mk ROB_VARIANT=$(ROB_VARIANT) flow-stage FLOW_STAGE=names LEVEL=$(LEVEL)

# The top's last hold and slew misses are mended on the routed database
# (routed_eco.tcl), and a marker that its route leaves on its own net
# (route_repair.tcl).
flow-eco: flow-names
ifeq ($(LEVEL),rob_top)
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/mk/flow.mk ROB_VARIANT=$(ROB_VARIANT) flow-stage FLOW_STAGE=eco LEVEL=$(LEVEL)
endif

flow-repair: flow-eco
ifeq ($(LEVEL),rob_top)
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/mk/flow.mk ROB_VARIANT=$(ROB_VARIANT) flow-stage FLOW_STAGE=repair LEVEL=$(LEVEL)
endif

flow-final: flow-repair
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/mk/flow.mk ROB_VARIANT=$(ROB_VARIANT) flow-stage FLOW_STAGE=final LEVEL=$(LEVEL)

# REPORTS AND CHECKS
.PHONY: flow-timing check-floorplan check-floorplan-broken flow-ci-checks ci-flow
flow-timing:
	$(call orfs,$(LEVEL)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place FLOW_REPORT=$(call flow_dir,$(LEVEL))/place_timing.rpt
	@grep -E "^(wns|tns|worst)" $(call flow_dir,$(LEVEL))/place_timing.rpt

check-floorplan:
	$(call orfs,$(LEVEL)) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=$(call flow_dir,$(LEVEL))/placed.odb \
	  CHECK_PENDING=$(FLOW_ROOT)/signoff/pending CHECK_VARIANT=$(ROB_VARIANT)

# A copy of the placed slice with one bank turned R180 must fail the check,
# and so must the placed slice against a pending list without its row.
check-floorplan-broken:
	$(call orfs,rob_slice) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/break_floorplan.tcl \
	  RUN_LOG_NAME_STEM=break_floorplan CHECK_DB=$(FLOW_BUILD)/rob_slice/placed.odb \
	  BROKEN_DB=$(FLOW_BUILD)/rob_slice/broken.odb
	if $(call orfs,rob_slice) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_broken CHECK_DB=$(FLOW_BUILD)/rob_slice/broken.odb \
	  CHECK_PENDING=$(FLOW_ROOT)/signoff/pending CHECK_VARIANT=a; then \
	  echo "check_floorplan passed a slice with a bank turned R180"; exit 1; \
	else echo "check_floorplan rejected the broken copy, as it must"; fi
	@# A utilisation miss that the pending list does not name must fail.
	: > $(FLOW_BUILD)/rob_slice/no_pending
	if $(call orfs,rob_slice) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_unlisted CHECK_DB=$(FLOW_BUILD)/rob_slice/placed.odb \
	  CHECK_PENDING=$(FLOW_BUILD)/rob_slice/no_pending CHECK_VARIANT=a \
	  > $(FLOW_BUILD)/rob_slice/check_floorplan_unlisted.out 2>&1; then \
	  if grep -q '^MISS utilisation' $(FLOW_BUILD)/rob_slice/check_floorplan_unlisted.out; then \
	    echo "check_floorplan passed a utilisation miss that no pending row lists"; exit 1; fi; \
	  echo "the placed slice is within its utilisation band, so there is no miss to list"; \
	elif grep -q '^FAIL utilisation' $(FLOW_BUILD)/rob_slice/check_floorplan_unlisted.out; then \
	  echo "check_floorplan failed an unlisted utilisation miss, as it must"; \
	else tail -5 $(FLOW_BUILD)/rob_slice/check_floorplan_unlisted.out; exit 1; fi

flow-ci-checks:
	$(call orfs,$(LEVEL)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/ci_checks.tcl \
	  RUN_LOG_NAME_STEM=ci_checks CHECK_DB=$(call flow_dir,$(LEVEL))/placed.odb \
	  CHECK_SDC=$(FLOW_ROOT)/constraints/$(LEVEL)_func.sdc

ci-flow:
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/mk/flow.mk flow-place LEVEL=rob_slice
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/mk/flow.mk flow-ci-checks LEVEL=rob_slice
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/mk/flow.mk check-floorplan LEVEL=rob_slice

# SLICE ABSTRACT
# LEF and a Liberty view a corner for the top, from the routed slice with its
# extracted parasitics once it exists, else from the placed slice with
# estimated wires and ideal clocks (as in CI). views/source.txt says which.
.PHONY: flow-abstract
abstract_final = $(and $(wildcard $(call flow_dir,$(LEVEL))/stamps/final.sha),$(wildcard $(call flow_results,$(LEVEL))/6_final.spef))
abstract_db = $(if $(abstract_final),$(call flow_results,$(LEVEL))/6_final.odb,$(call flow_dir,$(LEVEL))/placed.odb)
abstract_spef = $(if $(abstract_final),$(call flow_results,$(LEVEL))/6_final.spef)
flow-abstract: flow-place
	for corner in slow typical fast; do \
	  $(call orfs,$(LEVEL)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_CORNER=$$corner ABSTRACT_SPEF=$(abstract_spef) \
	    CHECK_DB=$(abstract_db) ABSTRACT_DIR=$(call flow_dir,$(LEVEL))/views || exit 1; \
	done
	echo $(abstract_db) > $(call flow_dir,$(LEVEL))/views/source.txt
	cp $(call flow_dir,$(LEVEL))/views/$(LEVEL).lef $(call flow_results,$(LEVEL))/$(LEVEL).lef

# Rev A's pins, from the final database of each level, for variant b. The
# lists under flow/LEVEL/pins_rev_a.tcl are generated by this target.
.PHONY: flow-rev-a-pins
flow-rev-a-pins:
	@for level in $(LEVELS); do \
	  PIN_DB=$(FLOW_BUILD)/$$level/results/asap7/$$level/base/6_final.odb \
	  PIN_LIST=$(FLOW_ROOT)/flow/$$level/pins_rev_a.tcl \
	  PIN_SOURCE="rev A's final database of $$level, $$(cat $(FLOW_BUILD)/$$level/stamps/final.sha | cut -c1-12)" \
	  openroad -exit -no_init -threads 1 $(FLOW_ROOT)/flow/scripts/write_pin_list.tcl || exit 1; \
	done

# Feed points of the slice's drop analysis, from the top floorplan
.PHONY: flow-power-sources
flow-power-sources:
	TOP_DB=$(call flow_results,rob_top)/2_floorplan.odb SOURCES_FILE=$(FLOW_ROOT)/signoff/rob_slice_sources.toml \
	  FLOW_SCRIPTS=$(FLOW_ROOT)/flow/scripts openroad -exit -no_init -threads 1 $(FLOW_ROOT)/flow/scripts/power_sources.tcl

# Clock arrivals of the top's register groups and slices at SS and FF apart,
# on the global routes of a top database (CLOCK_GROUPS_DB, default the grt
# stage's), into the level's reports.
CLOCK_GROUPS_DB ?= 5_1_grt.odb
.PHONY: flow-clock-groups
flow-clock-groups:
	$(call orfs,rob_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_clock_groups.tcl RUN_LOG_NAME_STEM=clock_groups \
	  GROUPS_DB=$(CLOCK_GROUPS_DB) GROUPS_REPORT=$(call flow_dir,rob_top)/clock_groups.rpt $(eco_corners)
	cat $(call flow_dir,rob_top)/clock_groups.rpt

# The registers of one clk group by clock path, with their arrival at FF.
.PHONY: flow-group-paths
flow-group-paths:
	$(call orfs,rob_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_group_paths.tcl RUN_LOG_NAME_STEM=group_paths \
	  GROUPS_DB=$(CLOCK_GROUPS_DB) GROUP_ROOT=$(GROUP_ROOT) $(eco_corners)

# Feed points of the top's drop analysis, a file for each revision, since
# their grids differ. The route stage draws the last straps, so any database
# from its ECO rounds on will serve (TOP_SOURCES_DB).
.PHONY: flow-top-power-sources
TOP_SOURCES_DB ?= $(call flow_results,rob_top)/6_final.odb
flow-top-power-sources:
	SOURCES_DB=$(TOP_SOURCES_DB) ROW_PITCH=15 SOURCES_OUT=$(FLOW_ROOT)/signoff/rob_top_sources_$(ROB_VARIANT).toml \
	  SOURCES_VARIANT=$(ROB_VARIANT) \
	  openroad -exit -no_init -threads 1 $(FLOW_ROOT)/flow/scripts/top_power_sources.tcl

# Synthesis of the top on the slice's views
.PHONY: flow-top-synth
flow-top-synth:
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/mk/flow.mk flow-abstract LEVEL=rob_slice
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/mk/flow.mk flow-synth LEVEL=rob_top

# Outline of the slice for 51% utilisation from its last synthesis
.PHONY: flow-outline
flow-outline:
	tclsh $(FLOW_ROOT)/flow/scripts/outline.tcl \
	  $(call flow_reports,rob_slice)/asap7/rob_slice/base/synth_stat.txt

# LAYOUT PICTURES
# Rendered into runs/ from the routed slice and the top floorplan; the
# pictures there are generated by this target.
.PHONY: flow-picture
flow-picture:
	mkdir -p $(FLOW_BUILD)/pictures
	PICTURE_DB=$(call flow_results,rob_slice)/6_final.odb PICTURE_DEF=$(FLOW_BUILD)/pictures/rob_slice.def \
	  openroad -exit -no_init $(FLOW_ROOT)/flow/scripts/write_def.tcl
	PICTURE_DB=$(call flow_results,rob_top)/6_final.odb PICTURE_DEF=$(FLOW_BUILD)/pictures/rob_top.def \
	  openroad -exit -no_init $(FLOW_ROOT)/flow/scripts/write_def.tcl
	klayout -zz -rd def_file=$(FLOW_BUILD)/pictures/rob_slice.def -rd png_file=$(FLOW_ROOT)/runs/rob_slice_routed.png \
	  -rd width=360 -rd height=470 -rd extra_lef= -r $(FLOW_ROOT)/flow/scripts/layout_picture.py
	klayout -zz -rd def_file=$(FLOW_BUILD)/pictures/rob_top.def -rd png_file=$(FLOW_ROOT)/runs/rob_top_routed.png \
	  -rd width=900 -rd height=160 -rd extra_lef=$(FLOW_BUILD)/rob_slice/views/rob_slice.lef \
	  -r $(FLOW_ROOT)/flow/scripts/layout_picture.py

# Placed top with its cells coloured by unit, beside the routed picture
PLACED_DB ?= $(call flow_results,rob_top)/3_place.odb
PLACED_PNG ?= $(FLOW_ROOT)/runs/rob_top_placed.png
.PHONY: flow-picture-placed flow-picture-placed-broken
flow-picture-placed:
	mkdir -p $(FLOW_BUILD)/pictures
	UNIT_DB=$(PLACED_DB) UNIT_BOXES=$(FLOW_BUILD)/pictures/rob_top_units.txt \
	  openroad -exit -no_init -threads 1 $(FLOW_ROOT)/flow/scripts/unit_boxes.tcl
	klayout -zz -rd boxes_file=$(FLOW_BUILD)/pictures/rob_top_units.txt -rd png_file=$(PLACED_PNG) \
	  -rd width=900 -r $(FLOW_ROOT)/flow/scripts/unit_picture.py

# The dump must stop on a missing database, the picture on an empty or
# garbled dump.
flow-picture-placed-broken:
	mkdir -p $(FLOW_BUILD)/pictures
	if UNIT_DB=$(FLOW_BUILD)/pictures/missing.odb UNIT_BOXES=$(FLOW_BUILD)/pictures/missing.txt \
	  openroad -exit -no_init -threads 1 $(FLOW_ROOT)/flow/scripts/unit_boxes.tcl; then \
	  echo "unit_boxes passed a missing database"; exit 1; \
	else echo "unit_boxes rejected a missing database, as it must"; fi
	: > $(FLOW_BUILD)/pictures/empty.txt
	printf 'dbu 1000\ndie 0 0 1068930 188730\ncell _1_ u_arrival net 0 0 x 270\n' > $(FLOW_BUILD)/pictures/garbled.txt
	for dump in empty garbled; do \
	  if klayout -zz -rd boxes_file=$(FLOW_BUILD)/pictures/$$dump.txt -rd png_file=$(FLOW_BUILD)/pictures/$$dump.png \
	    -rd width=900 -r $(FLOW_ROOT)/flow/scripts/unit_picture.py; then \
	    echo "unit_picture passed the $$dump dump"; exit 1; \
	  else echo "unit_picture rejected the $$dump dump, as it must"; fi; \
	done
