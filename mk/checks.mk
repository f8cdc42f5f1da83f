CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD = $(CHECKS_ROOT)/build/checks
LEVEL ?= rob_slice

checks_results = $(CHECKS_ROOT)/build/flow/$(1)/results/asap7/$(1)/base
checks_openroad = openroad -exit -no_init -threads 1
checks_final_or_placed = $(firstword $(wildcard $(call checks_results,$(1))/6_final.$(2)) $(call checks_results,$(1))/3_place.odb)

# run_check: environment, script, log, verdict. The check passes only with
# its verdict line and a zero exit.
define run_check
@mkdir -p $(dir $(3))
$(1) $(checks_openroad) $(CHECKS_ROOT)/scripts/$(2) > $(3) 2>&1; status=$$?; \
  grep -E '^(note:|FAIL|[a-z_]+ [0-9.-]+ )|^(channel|stem) |: passed$$' $(3); \
  grep -q '$(4): passed$$' $(3) && [ $$status -eq 0 ] || { echo "$(2) failed, see $(3)"; exit 1; }
endef

# break_copy: fault, source database, broken database
define break_copy
@mkdir -p $(dir $(3))
CHECK_DB=$(2) BREAK=$(1) BROKEN_DB=$(3) $(checks_openroad) $(CHECKS_ROOT)/scripts/break_database.tcl \
  > $(3:.odb=.log) 2>&1 || { grep FAIL $(3:.odb=.log); exit 1; }
endef

# expect_failure: broken database, script, log, failure pattern, what was broken
define expect_failure
if CHECK_DB=$(1) $(checks_openroad) $(CHECKS_ROOT)/scripts/$(2) > $(3) 2>&1; then \
  grep -E '^(FAIL|[a-z_]+ [0-9.-]+ )' $(3); echo "$(2) passed $(5)"; exit 1; fi
grep -E '^(FAIL|[a-z_]+ [0-9.-]+ )' $(3)
grep -q '$(4)' $(3) || { echo "$(2) failed on $(5), but not for that fault"; exit 1; }
@echo "$(2) rejected $(5), as it must"
endef

.PHONY: checks checks-broken check-vt check-vt-broken check-utilisation check-utilisation-broken \
  check-channels check-channels-broken check-scan check-scan-broken check-xstate check-xstate-netlist \
  check-xstate-broken check-cell-models

# VT
# Counted on the final database only.
VT_DB ?= $(call checks_results,$(LEVEL))/6_final.odb

check-vt:
	$(call run_check,CHECK_DB=$(VT_DB),check_vt.tcl,$(CHECKS_BUILD)/$(LEVEL)/vt.log,check_vt $(LEVEL))

check-vt-broken:
	$(call break_copy,vt,$(VT_DB),$(CHECKS_BUILD)/$(LEVEL)/vt_broken.odb)
	$(call expect_failure,$(CHECKS_BUILD)/$(LEVEL)/vt_broken.odb,check_vt.tcl,$(CHECKS_BUILD)/$(LEVEL)/vt_broken_check.log,^FAIL SLVT share,a copy with half its LVT cells turned SLVT)

# SLICE UTILISATION
UTILISATION_DB ?= $(call checks_final_or_placed,rob_slice,odb)

check-utilisation:
	$(call run_check,CHECK_DB=$(UTILISATION_DB),check_utilisation.tcl,$(CHECKS_BUILD)/rob_slice/utilisation.log,check_utilisation rob_slice)

check-utilisation-broken:
	$(call break_copy,utilisation,$(UTILISATION_DB),$(CHECKS_BUILD)/rob_slice/utilisation_broken.odb)
	$(call expect_failure,$(CHECKS_BUILD)/rob_slice/utilisation_broken.odb,check_utilisation.tcl,$(CHECKS_BUILD)/rob_slice/utilisation_broken_check.log,^FAIL utilisation,a copy with one in ten cells removed)

# CHANNELS BETWEEN SLICES
CHANNELS_DB ?= $(call checks_final_or_placed,rob_top,odb)

check-channels:
	$(call run_check,CHECK_DB=$(CHANNELS_DB),check_channels.tcl,$(CHECKS_BUILD)/rob_top/channels.log,check_channels rob_top)

check-channels-broken:
	$(call break_copy,channels,$(CHANNELS_DB),$(CHECKS_BUILD)/rob_top/channels_broken.odb)
	$(call expect_failure,$(CHECKS_BUILD)/rob_top/channels_broken.odb,check_channels.tcl,$(CHECKS_BUILD)/rob_top/channels_broken_check.log,^FAIL channel of .* (u_slice0 to u_slice1),a copy with slice 1 moved 2 um east)

# FLOORPLAN OF REV A AND REV B
# Die, pins and macros of each level's final database, variant a against
# variant b. FLOORPLAN_B_rob_slice and FLOORPLAN_B_rob_top may name another
# copy of a rev B database.
REVISION_LEVELS = rob_slice rob_top
checks_results_b = $(CHECKS_ROOT)/build/flow/$(1)-b/results/asap7/$(1)/base
FLOORPLAN_A_rob_slice ?= $(call checks_results,rob_slice)/6_final.odb
FLOORPLAN_A_rob_top ?= $(call checks_results,rob_top)/6_final.odb
FLOORPLAN_B_rob_slice ?= $(call checks_results_b,rob_slice)/6_final.odb
FLOORPLAN_B_rob_top ?= $(call checks_results_b,rob_top)/6_final.odb

# compare_floorplans: database A, database B, log. Passes only with the PASS
# line and a zero exit.
define compare_floorplans
FLOORPLAN_A=$(1) FLOORPLAN_B=$(2) $(checks_openroad) $(CHECKS_ROOT)/scripts/compare_floorplan.tcl > $(3) 2>&1; status=$$?; \
  grep -E '^(note:|FAIL|PASS)' $(3); grep -q '^PASS floorplan A = B' $(3) && [ $$status -eq 0 ]
endef

.PHONY: check-floorplan-revisions check-floorplan-revisions-broken
check-floorplan-revisions:
	@mkdir -p $(CHECKS_BUILD)/revisions
	@failed=""; \
	$(foreach level,$(REVISION_LEVELS),echo "== $(level)"; \
	  { $(call compare_floorplans,$(FLOORPLAN_A_$(level)),$(FLOORPLAN_B_$(level)),$(CHECKS_BUILD)/revisions/$(level).log); } \
	    || failed="$$failed $(level)";) \
	if [ -n "$$failed" ]; then echo "check-floorplan-revisions failed:$$failed"; exit 1; fi

# A copy of rev A's slice with its first fakeram_256x64 bank moved 3 um east
# and one signal pin moved one track must fail, naming both.
check-floorplan-revisions-broken:
	$(call break_copy,revisions,$(FLOORPLAN_A_rob_slice),$(CHECKS_BUILD)/revisions/rob_slice_broken.odb)
	@log=$(CHECKS_BUILD)/revisions/rob_slice_broken.log; \
	bank=$$(sed -n 's/^moved macro \([^ ]*\) .*/\1/p' $$log); pin=$$(sed -n 's/^shifted pin \([^ ]*\) .*/\1/p' $$log); \
	grep -E '^(moved|shifted)' $$log; \
	[ -n "$$bank" ] && [ -n "$$pin" ] || { echo "the broken copy names no moved bank or shifted pin, see $$log"; exit 1; }; \
	if { $(call compare_floorplans,$(FLOORPLAN_A_rob_slice),$(CHECKS_BUILD)/revisions/rob_slice_broken.odb,$(CHECKS_BUILD)/revisions/rob_slice_broken_compare.log); }; then \
	  echo "compare_floorplan passed a slice with a bank moved and a pin shifted"; exit 1; fi; \
	grep -qF "FAIL macro $$bank location" $(CHECKS_BUILD)/revisions/rob_slice_broken_compare.log \
	  || { echo "compare_floorplan missed the moved bank $$bank"; exit 1; }; \
	grep -qF "FAIL pin $$pin:" $(CHECKS_BUILD)/revisions/rob_slice_broken_compare.log \
	  || { echo "compare_floorplan missed the shifted pin $$pin"; exit 1; }; \
	echo "compare_floorplan rejected the slice with $$bank moved and $$pin shifted, as it must"

# NETLISTS
# A level's final netlist, or while it does not exist, its placed database
# written out as Verilog. The top's netlist is read with the slice's.
CELL_MODELS = $(CHECKS_BUILD)/cells/asap7_ss.v
checks_netlist = $(CHECKS_BUILD)/$(1)/netlist.v
checks_netlists_rob_slice = $(call checks_netlist,rob_slice)
checks_netlists_rob_top = $(call checks_netlist,rob_top) $(call checks_netlist,rob_slice)

define write_netlist
mkdir -p $(CHECKS_BUILD)/$(1)
rm -f $(call checks_netlist,$(1))
if [ -f $(call checks_results,$(1))/6_final.v ]; then \
  ln -s $(call checks_results,$(1))/6_final.v $(call checks_netlist,$(1)); \
  echo "netlist $(call checks_results,$(1))/6_final.v"; \
else \
  CHECK_DB=$(call checks_results,$(1))/3_place.odb NETLIST=$(call checks_netlist,$(1)) \
    $(checks_openroad) $(CHECKS_ROOT)/scripts/write_netlist.tcl > $(CHECKS_BUILD)/$(1)/netlist.log 2>&1; \
  grep -E '^(FAIL|netlist)' $(CHECKS_BUILD)/$(1)/netlist.log; \
  [ -f $(call checks_netlist,$(1)) ] || exit 1; \
fi
endef

check-cell-models: $(CELL_MODELS)

$(CELL_MODELS): $(CHECKS_ROOT)/scripts/cell_models.tcl
	mkdir -p $(dir $@)
	KIT_DIR=$(FLOW_HOME)/platforms/asap7 CELL_MODELS=$@.tmp yosys -q -l $(CHECKS_BUILD)/cells/yosys.log \
	  -c $(CHECKS_ROOT)/scripts/cell_models.tcl && mv $@.tmp $@

# SCAN SHIFT
check-scan: $(CELL_MODELS)
	$(call write_netlist,rob_slice)
	$(if $(filter rob_top,$(LEVEL)),$(call write_netlist,rob_top))
	CELL_MODELS=$(CELL_MODELS) $(CHECKS_ROOT)/scripts/check_scan.sh $(CHECKS_BUILD)/$(LEVEL)/scan $(LEVEL) \
	  $(checks_netlists_$(LEVEL))

# Two copies of the slice netlist: one with two SI nets swapped must fail the
# trace, and one with a flop's SE tied low must fail the shift.
check-scan-broken: $(CELL_MODELS)
	$(call write_netlist,rob_slice)
	python3 $(CHECKS_ROOT)/scripts/break_netlist.py swap_si $(call checks_netlist,rob_slice) \
	  $(CHECKS_BUILD)/rob_slice/netlist_swap_si.v
	if CELL_MODELS=$(CELL_MODELS) $(CHECKS_ROOT)/scripts/check_scan.sh $(CHECKS_BUILD)/rob_slice/scan_swap_si rob_slice \
	  $(CHECKS_BUILD)/rob_slice/netlist_swap_si.v; then echo "check_scan passed a netlist with two SI nets swapped"; exit 1; fi
	grep -q '^FAIL' $(CHECKS_BUILD)/rob_slice/scan_swap_si/chains.log \
	  || { echo "check_scan failed the swapped netlist, but not on its chains"; exit 1; }
	python3 $(CHECKS_ROOT)/scripts/break_netlist.py tie_se $(call checks_netlist,rob_slice) \
	  $(CHECKS_BUILD)/rob_slice/netlist_tie_se.v
	if CELL_MODELS=$(CELL_MODELS) $(CHECKS_ROOT)/scripts/check_scan.sh $(CHECKS_BUILD)/rob_slice/scan_tie_se rob_slice \
	  $(CHECKS_BUILD)/rob_slice/netlist_tie_se.v; then echo "check_scan passed a netlist with one SE tied low"; exit 1; fi
	grep -q '^FAIL chain' $(CHECKS_BUILD)/rob_slice/scan_tie_se/shift.log \
	  || { echo "check_scan failed the netlist with SE tied low, but not in the shift"; exit 1; }
	@echo "check_scan rejected both broken netlists, as it must"

# FOUR-STATE
checks_file_list = $(shell sed -e 's/\#.*//' -e '/^[+-]/d' $(CHECKS_ROOT)/$(1))
checks_rtl_rob_slice = $(call checks_file_list,rtl/files_slice.f)
checks_rtl_rob_top = $(call checks_file_list,rtl/files_top.f)
checks_models = $(CHECKS_ROOT)/rtl/macros/fakeram_256x64.v $(CHECKS_ROOT)/rtl/macros/fakeregfile_128x64.v \
  $(CHECKS_ROOT)/tb/models/icg_model.v
checks_bench_rob_slice = xcheck_slice_tb
checks_bench_rob_top = xcheck_top_tb

check-xstate:
	cd $(CHECKS_ROOT) && scripts/check_xstate.sh $(CHECKS_BUILD)/$(LEVEL)/xstate_rtl $(checks_bench_$(LEVEL)) \
	  $(checks_rtl_$(LEVEL)) $(checks_models)

# The final netlist of the level (with the slice's at the top) while it
# exists. XSTATE_NETLISTS may name others, such as the placed ones.
XSTATE_NETLISTS ?= $(call checks_results,$(LEVEL))/6_final.v $(if $(filter rob_top,$(LEVEL)),$(call checks_results,rob_slice)/6_final.v)

check-xstate-netlist: $(CELL_MODELS)
	@for netlist in $(XSTATE_NETLISTS); do \
	  [ -f $$netlist ] || { echo "FAIL netlist $$netlist does not exist"; exit 1; }; done
	$(CHECKS_ROOT)/scripts/check_xstate.sh $(CHECKS_BUILD)/$(LEVEL)/xstate_netlist $(checks_bench_$(LEVEL)) \
	  $(XSTATE_NETLISTS) $(CELL_MODELS) $(checks_models)

# The slice's output stage without the reset of its credit counter, which
# gates rel_valid and spill_valid, must fail.
checks_broken_file = rtl/slice/rob_slice_output.v

check-xstate-broken:
	mkdir -p $(CHECKS_BUILD)/rob_slice/xstate_broken
	perl -0pe 's/if \(!rst_n\)\n\s*credits <= CREDIT_RESET;\n\s*else if/if/' $(CHECKS_ROOT)/$(checks_broken_file) \
	  > $(CHECKS_BUILD)/rob_slice/xstate_broken/$(notdir $(checks_broken_file))
	if cmp -s $(CHECKS_ROOT)/$(checks_broken_file) $(CHECKS_BUILD)/rob_slice/xstate_broken/$(notdir $(checks_broken_file)); then \
	  echo "the reset of credits was not found in $(checks_broken_file)"; exit 1; fi
	cd $(CHECKS_ROOT) && if scripts/check_xstate.sh $(CHECKS_BUILD)/rob_slice/xstate_broken xcheck_slice_tb \
	  $(patsubst $(checks_broken_file),$(CHECKS_BUILD)/rob_slice/xstate_broken/$(notdir $(checks_broken_file)),$(checks_rtl_rob_slice)) \
	  $(checks_models); then echo "check_xstate passed a slice whose credit counter has no reset"; exit 1; fi
	grep -q '^FAIL rel_valid is x' $(CHECKS_BUILD)/rob_slice/xstate_broken/run.log \
	  || { echo "check_xstate failed the broken slice, but not on rel_valid"; exit 1; }
	@echo "check_xstate rejected the slice without the credit counter's reset, as it must"

# ALL
checks_list = check-vt/rob_slice check-vt/rob_top check-utilisation check-channels check-scan/rob_slice \
  check-scan/rob_top check-xstate/rob_slice check-xstate/rob_top check-xstate-netlist/rob_slice \
  check-xstate-netlist/rob_top
checks_broken_list = check-vt-broken check-utilisation-broken check-channels-broken check-scan-broken \
  check-xstate-broken check-floorplan-revisions-broken

checks:
	@failed=""; for entry in $(checks_list) $(checks_broken_list); do \
	  target=$${entry%/*}; level=$${entry#$$target}; level=$${level#/}; \
	  echo "== $$target $$level"; \
	  $(MAKE) -s --no-print-directory -C $(CHECKS_ROOT) $$target $${level:+LEVEL=$$level} || failed="$$failed $$entry"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "checks passed"

checks-broken:
	@failed=""; for target in $(checks_broken_list); do \
	  echo "== $$target"; $(MAKE) -s --no-print-directory -C $(CHECKS_ROOT) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "broken-input checks failed:$$failed"; exit 1; fi

# UNIT CELLS
# Each level is synthesised twice with the flow's own settings: flat, as the
# flow does, and with only the unit modules kept, so that the stat report
# counts each unit on its own. The top reads the slice's views like its flow,
# and a file list given on the command line stands in for the checkout's.
# Variant b (ROB_VARIANT=b) builds in LEVEL-b with SACK_EXPORT set by the
# flow's configuration, and its top reads variant b's slice views.
SIZE_BUILD ?= $(CHECKS_ROOT)/build/size
SIZE_VARIANT = $(or $(ROB_VARIANT),a)
size_suffix = $(if $(filter b,$(SIZE_VARIANT)),-b)
size_work = $(SIZE_BUILD)/$(1)$(size_suffix)/$(2)
size_report = $(call size_work,$(1),$(2))/reports/asap7/$(1)/base/synth_stat.txt
size_units = python3 $(CHECKS_ROOT)/scripts/unit_cells.py$(if $(size_suffix), --variant b)
size_overrides = $(foreach v,SLICE_FILE_LIST TOP_FILE_LIST SLICE_VIEWS,$(if $($(v)),$(v)=$($(v))))$(if $(size_suffix), ROB_VARIANT=b)

define size_synth
$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CHECKS_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(call size_work,$(1),$(2)) NUM_CORES=1 $(size_overrides) $(3) \
  do-yosys-canonicalize do-yosys > $(call size_work,$(1),$(2)).log 2>&1 \
  || { echo "synthesis of $(1) ($(2)) failed, see $(call size_work,$(1),$(2)).log"; exit 1; }
endef

define size_level
rm -rf $(call size_work,$(1),flat) $(call size_work,$(1),units)
mkdir -p $(SIZE_BUILD)/$(1)$(size_suffix)
$(call size_synth,$(1),flat)
$(call size_synth,$(1),units,SYNTH_CANONICALIZE_TCL=$(CHECKS_ROOT)/scripts/unit_hierarchy.tcl \
  UNIT_MODULES="$$($(size_units) $(1) --modules)" UNIT_RENAME="$$($(size_units) $(1) --renames)")
grep -q '^unit_hierarchy: kept' $(call size_work,$(1),units).log \
  || { echo "the units of $(1) were not kept, see $(call size_work,$(1),units).log"; exit 1; }
$(size_units) $(1) $(call size_report,$(1),units) --flat $(call size_report,$(1),flat)
endef

.PHONY: unit-cells unit-cells-broken
unit-cells:
	@case "$(SIZE_VARIANT)" in a|b) ;; *) echo "unit-cells: no variant $(SIZE_VARIANT), only a and b"; exit 1;; esac
	@yosys -V
	$(call size_level,rob_slice)
	$(call size_level,rob_top)

# A missing report, a report with a line in another format and a flat report
# must each fail. In variant b, so must a copy whose ring node reads
# SACK_EXPORT 0, as a run that missed ROB_VARIANT would leave it.
size_broken = $(SIZE_BUILD)/broken$(size_suffix)

unit-cells-broken:
	@test -f $(call size_report,rob_slice,units) || { echo "no unit report of rob_slice, run make unit-cells"; exit 1; }
	mkdir -p $(size_broken)
	sed '0,/^ *\([0-9][0-9]*\) .* cells$$/s//   Number of cells: \1/' $(call size_report,rob_slice,units) \
	  > $(size_broken)/other_format.txt
ifeq ($(size_suffix),-b)
	sed 's/\(SACK_EXPORT=s32.[01]*\)1/\10/g' $(call size_report,rob_slice,units) > $(size_broken)/variant_a.txt
	grep -q "SACK_EXPORT=s32.0*0 ===" $(size_broken)/variant_a.txt || { echo "no ring node renamed in $(size_broken)/variant_a.txt"; exit 1; }
endif
	@for case in missing:$(size_broken)/missing.txt:"cannot read" \
	    other_format:$(size_broken)/other_format.txt:"unparsed line" \
	    flat:$(call size_report,rob_slice,flat):"not hierarchical" \
	    $(if $(size_suffix),variant_a:$(size_broken)/variant_a.txt:"is of variant a") ; do \
	  name=$${case%%:*}; rest=$${case#*:}; report=$${rest%%:*}; expected=$${rest#*:}; \
	  if $(size_units) rob_slice $$report > $(size_broken)/$$name.log 2>&1; then \
	    echo "unit_cells passed the $$name report"; exit 1; fi; \
	  cat $(size_broken)/$$name.log; \
	  grep -q "$$expected" $(size_broken)/$$name.log \
	    || { echo "unit_cells failed the $$name report, but not for that fault"; exit 1; }; \
	done
	@echo "unit_cells rejected every broken report, as it must"

# VARIANT A NETLIST
# Variant a of each level is synthesised by the flow's own synth stage and
# compared byte for byte with the netlist of the last commit that changed
# variant a on purpose (the slice's clock gates of synthesis), built
# the same way from that commit's own files. The netlist's source
# attributes hold the checkout's path and line numbers, so both runs set the
# flow's SYNTH_REPEATABLE_BUILD, which leaves them out. Both top runs read one
# copy of the slice's views, taken before either starts.
BASELINE_COMMIT = 6f7aa12
VARIANT_A_BUILD ?= $(CHECKS_ROOT)/build/variant_a
variant_a_netlist = $(VARIANT_A_BUILD)/$(1)/$(2)/results/asap7/$(2)/base/1_2_yosys.v

# variant_a_synth: source tree, run name, level
define variant_a_synth
$(MAKE) --no-print-directory -C $(1) -f mk/flow.mk flow-synth LEVEL=$(3) ROB_VARIANT=a \
  FLOW_BUILD=$(VARIANT_A_BUILD)/$(2) FLOW_THREADS=1 SYNTH_REPEATABLE_BUILD=1 SLICE_VIEWS=$(VARIANT_A_BUILD)/views \
  > $(VARIANT_A_BUILD)/$(2)_$(3).log 2>&1 || { echo "synthesis of $(3) ($(2)) failed, see $(VARIANT_A_BUILD)/$(2)_$(3).log"; exit 1; }
endef

# variant_a_compare: run name, level. Prints the verdict and fails on a
# difference or a missing netlist.
define variant_a_compare
@for netlist in $(call variant_a_netlist,baseline,$(2)) $(call variant_a_netlist,$(1),$(2)); do \
  [ -s $$netlist ] || { echo "FAIL $(2): no netlist $$netlist"; exit 1; }; done
@if cmp $(call variant_a_netlist,baseline,$(2)) $(call variant_a_netlist,$(1),$(2)); then \
  echo "$(2) ($(1)): identical to $(BASELINE_COMMIT), $$(grep -c '' $(call variant_a_netlist,$(1),$(2))) lines"; \
else echo "FAIL $(2) ($(1)): differs from $(BASELINE_COMMIT)"; exit 1; fi
endef

.PHONY: check-variant-a check-variant-a-broken
check-variant-a:
	@yosys -V
	rm -rf $(VARIANT_A_BUILD)
	mkdir -p $(VARIANT_A_BUILD)/source $(VARIANT_A_BUILD)/views
	git -C $(CHECKS_ROOT) archive --output=$(VARIANT_A_BUILD)/source.tar $(BASELINE_COMMIT)
	tar -xf $(VARIANT_A_BUILD)/source.tar -C $(VARIANT_A_BUILD)/source
	cp $(CHECKS_ROOT)/build/flow/rob_slice/views/rob_slice.lef $(CHECKS_ROOT)/build/flow/rob_slice/views/rob_slice_slow.lib \
	  $(CHECKS_ROOT)/build/flow/rob_slice/views/rob_slice_fast.lib $(VARIANT_A_BUILD)/views/
	$(call variant_a_synth,$(VARIANT_A_BUILD)/source,baseline,rob_slice)
	$(call variant_a_synth,$(CHECKS_ROOT),current,rob_slice)
	$(call variant_a_synth,$(VARIANT_A_BUILD)/source,baseline,rob_top)
	$(call variant_a_synth,$(CHECKS_ROOT),current,rob_top)
	$(call variant_a_compare,current,rob_slice)
	$(call variant_a_compare,current,rob_top)

# A copy of the RTL whose rev A tie-off drives sack_bitmap[0] high must give a
# slice netlist that differs, and so must a copy of the current netlist with
# one cell changed. Needs the baseline of check-variant-a.
check-variant-a-broken:
	@test -s $(call variant_a_netlist,baseline,rob_slice) \
	  || { echo "no baseline netlist of rob_slice, run make check-variant-a"; exit 1; }
	rm -rf $(VARIANT_A_BUILD)/broken $(VARIANT_A_BUILD)/broken_rtl $(VARIANT_A_BUILD)/broken_cell
	mkdir -p $(VARIANT_A_BUILD)/broken
	cd $(CHECKS_ROOT) && cp -r constraints flow mk rtl $(VARIANT_A_BUILD)/broken/
	sed -i "s/assign sack_bitmap      = 16'd0;/assign sack_bitmap      = 16'd1;/" $(VARIANT_A_BUILD)/broken/rtl/slice/rob_slice.v
	@if cmp -s $(CHECKS_ROOT)/rtl/slice/rob_slice.v $(VARIANT_A_BUILD)/broken/rtl/slice/rob_slice.v; then \
	  echo "the rev A tie-off of sack_bitmap was not found in rtl/slice/rob_slice.v"; exit 1; fi
	$(call variant_a_synth,$(VARIANT_A_BUILD)/broken,broken_rtl,rob_slice)
	@if $(MAKE) -s --no-print-directory -f $(CHECKS_ROOT)/mk/checks.mk variant-a-compare-one RUN=broken_rtl LEVEL=rob_slice; then \
	  echo "check-variant-a passed a slice whose rev A tie-off was changed"; exit 1; fi
	mkdir -p $(dir $(call variant_a_netlist,broken_cell,rob_slice))
	sed '0,/DFFHQNx1_ASAP7_75t_L/s//DFFHQNx2_ASAP7_75t_L/' $(call variant_a_netlist,baseline,rob_slice) \
	  > $(call variant_a_netlist,broken_cell,rob_slice)
	@if $(MAKE) -s --no-print-directory -f $(CHECKS_ROOT)/mk/checks.mk variant-a-compare-one RUN=broken_cell LEVEL=rob_slice; then \
	  echo "check-variant-a passed a netlist with one cell changed"; exit 1; fi
	@echo "check-variant-a rejected both broken copies, as it must"

.PHONY: variant-a-compare-one
variant-a-compare-one:
	$(call variant_a_compare,$(RUN),$(LEVEL))
