# HAND-OFF VIEWS
# Each revision's levels go to build/handoff/REV/LEVEL from their final
# databases, and MANIFEST.rst names every file's hash and the flow runs.
REVISIONS ?= a b
HANDOFF_THREADS ?= 2
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_BUILD = $(FLOW_ROOT)/build/handoff
HANDOFF_STAGES = rob_slice {synth floorplan place cts route names final} \
  rob_top {synth floorplan place cts route names eco final}
handoff_out = $(HANDOFF_BUILD)/$(ROB_VARIANT).new
handoff_logs = $(HANDOFF_BUILD)/logs/$(ROB_VARIANT)

# LIBERTY BY CORNER
# The flow lists SS and FF only, so TT takes the SS list with each view's
# typical twin.
handoff_print = $(strip $(shell MAKEFLAGS= make --no-print-directory -s -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(HANDOFF_BUILD)/orfs ROB_VARIANT=$(ROB_VARIANT) \
  print-$(2) | sed -e 's/^$(2)://'))
handoff_libs_SS = $(call handoff_print,$(1),SLOW_LIB_FILES)
handoff_libs_FF = $(call handoff_print,$(1),FAST_LIB_FILES)
handoff_libs_TT = $(subst _SS_,_TT_,$(subst _slow.lib,_typical.lib,$(call handoff_libs_SS,$(1))))
handoff_rcx_rules = $(call handoff_print,rob_slice,RCX_RULES)

# SDC CHECKS
# A standalone SDC sources no file and computes no port delay.
handoff_standalone = if grep -nE '^[[:space:]]*source([[:space:]]|$$)|at_mean_arrival' $(1); then \
  echo "handoff: $(1) does not stand alone (lines above)"; exit 1; fi

# Level, corner, SDC, log: the SDC read by sta on the delivered netlist and SPEF
handoff_read = HANDOFF_LIBS='$(call handoff_libs_$(2),$(1))' HANDOFF_NETLIST=$(handoff_out)/$(1)/$(1).v \
  HANDOFF_DESIGN=$(1) HANDOFF_SPEF=$(handoff_out)/$(1)/$(1).spef HANDOFF_SDC=$(3) \
  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(FLOW_ROOT)/flow/scripts/handoff_timing.tcl \
  > $(handoff_logs)/$(4).log 2>&1 || { echo "handoff: sta failed, see $(handoff_logs)/$(4).log"; exit 1; }

# The worst setup and hold of two logs must agree to the hundredth of a ps.
handoff_same = mode="$$(grep '^HANDOFF figures' $(handoff_logs)/$(1).log)"; \
  sdc="$$(grep '^HANDOFF figures' $(handoff_logs)/$(2).log)"; \
  echo "  mode SDC in openroad $${mode\#HANDOFF figures }, written SDC in sta $${sdc\#HANDOFF figures }"; \
  test -n "$$mode" && test "$$mode" = "$$sdc"

# Level, mode, corner: the SDC written on the final database, with the top's
# LEF in its func SS session, then checked as text and read back in sta. The
# blank last line ends the last command, since foreach joins the steps.
define handoff_sdc
@echo "handoff $(ROB_VARIANT): $(1) $(2) $(3)"
@HANDOFF_LIBS='$(call handoff_libs_$(3),$(1))' HANDOFF_DB=$(call flow_results,$(1))/6_final.odb \
  HANDOFF_SPEF=$(call flow_results,$(1))/6_final.spef HANDOFF_MODE_SDC=$(FLOW_ROOT)/constraints/$(1)_$(2).sdc \
  HANDOFF_SDC=$(handoff_out)/$(1)/$(1)_$(2)_$(3).sdc \
  $(if $(filter rob_top_func_SS,$(1)_$(2)_$(3)),HANDOFF_LEF=$(handoff_out)/rob_top/rob_top.lef) \
  openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) $(FLOW_ROOT)/flow/scripts/write_handoff.tcl \
  > $(handoff_logs)/write_$(1)_$(2)_$(3).log 2>&1 || \
  { echo "handoff: write_handoff failed, see $(handoff_logs)/write_$(1)_$(2)_$(3).log"; exit 1; }
@$(call handoff_standalone,$(handoff_out)/$(1)/$(1)_$(2)_$(3).sdc)
@$(call handoff_read,$(1),$(3),$(handoff_out)/$(1)/$(1)_$(2)_$(3).sdc,read_$(1)_$(2)_$(3))
@$(call handoff_same,write_$(1)_$(2)_$(3),read_$(1)_$(2)_$(3)) || \
  { echo "handoff: the written SDC does not time like the mode SDC"; exit 1; }

endef

.PHONY: handoff handoff-revision
handoff:
	@failed=""; \
	for revision in $(REVISIONS); do \
	  $(MAKE) --no-print-directory -j1 handoff-revision ROB_VARIANT=$$revision || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "make handoff: failed for revision$$failed"; exit 1; fi; \
	echo "make handoff: written to $(HANDOFF_BUILD) for revision $(REVISIONS)"

handoff-revision:
	@case "$(ROB_VARIANT)" in a|b) ;; *) echo "handoff: no revision $(ROB_VARIANT), only a and b"; exit 1;; esac
	rm -rf $(handoff_out) $(handoff_logs)
	mkdir -p $(handoff_logs)
	@HANDOFF_ROOT=$(FLOW_ROOT) HANDOFF_REVISION=$(ROB_VARIANT) HANDOFF_STAGES='$(HANDOFF_STAGES)' \
	  HANDOFF_RCX_RULES=$(handoff_rcx_rules) HANDOFF_STAMPS=$(handoff_logs)/stamps.txt \
	  tclsh $(FLOW_ROOT)/flow/scripts/handoff_inputs.tcl
	mkdir -p $(addprefix $(handoff_out)/,$(LEVELS))

# The input check must reject a checkout without flow results.
	@mkdir -p $(handoff_logs)/empty
	@if HANDOFF_ROOT=$(handoff_logs)/empty HANDOFF_REVISION=$(ROB_VARIANT) HANDOFF_STAGES='$(HANDOFF_STAGES)' \
	  HANDOFF_RCX_RULES=$(handoff_rcx_rules) HANDOFF_STAMPS=$(handoff_logs)/empty/stamps.txt \
	  tclsh $(FLOW_ROOT)/flow/scripts/handoff_inputs.tcl; then \
	  echo "handoff: the input check passed a checkout without flow results"; exit 1; \
	else echo "handoff: the input check rejected a checkout without flow results, as it must"; fi

# Layout, netlist and parasitics of each level, the slice's LEF and Liberty
	$(foreach level,$(LEVELS),$(foreach file,gds v spef, \
	  cp $(call flow_results,$(level))/6_final.$(file) $(handoff_out)/$(level)/$(level).$(file);))
	cp $(addprefix $(call flow_dir,rob_slice)/views/,rob_slice.lef rob_slice_slow.lib rob_slice_typical.lib \
	  rob_slice_fast.lib) $(handoff_out)/rob_slice/

# The text check must reject a mode SDC, which sources the sign-off helper.
	@if ( $(call handoff_standalone,$(FLOW_ROOT)/constraints/rob_slice_func.sdc) ); then \
	  echo "handoff: the SDC check passed constraints/rob_slice_func.sdc"; exit 1; \
	else echo "handoff: the SDC check rejected constraints/rob_slice_func.sdc, as it must"; fi

	$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_sdc,$(level),$(mode),$(corner)))))

# The read-back must reject the slice's func SS SDC with clk at 1000 ps.
	sed -e '/^create_clock -name clk /s/-period 1100.0000/-period 1000.0000/' \
	  $(handoff_out)/rob_slice/rob_slice_func_SS.sdc > $(handoff_logs)/rob_slice_func_SS_1000.sdc
	@grep -q '^create_clock -name clk -period 1000.0000' $(handoff_logs)/rob_slice_func_SS_1000.sdc
	@$(call handoff_read,rob_slice,SS,$(handoff_logs)/rob_slice_func_SS_1000.sdc,read_rob_slice_func_SS_1000)
	@if ( $(call handoff_same,write_rob_slice_func_SS,read_rob_slice_func_SS_1000) ); then \
	  echo "handoff: the read-back passed an SDC with clk at 1000 ps"; exit 1; \
	else echo "handoff: the read-back rejected the SDC with clk at 1000 ps, as it must"; fi

# It must also stop on a copy without its propagated clocks.
	grep -v '^set_propagated_clock' $(handoff_out)/rob_slice/rob_slice_func_SS.sdc \
	  > $(handoff_logs)/rob_slice_func_SS_ideal.sdc
	@if ( $(call handoff_read,rob_slice,SS,$(handoff_logs)/rob_slice_func_SS_ideal.sdc,read_rob_slice_func_SS_ideal) ); then \
	  echo "handoff: the read-back passed an SDC without propagated clocks"; exit 1; fi
	@grep -q 'is not propagated' $(handoff_logs)/read_rob_slice_func_SS_ideal.log || \
	  { echo "handoff: the read-back failed, but not on the ideal clocks"; exit 1; }
	@echo "handoff: the read-back rejected the SDC without propagated clocks, as it must"

	@HANDOFF_ROOT=$(FLOW_ROOT) HANDOFF_REVISION=$(ROB_VARIANT) HANDOFF_STAGES='$(HANDOFF_STAGES)' \
	  HANDOFF_DIR=$(handoff_out) HANDOFF_LOGS=$(handoff_logs) HANDOFF_STAMPS=$(handoff_logs)/stamps.txt \
	  HANDOFF_RCX_RULES=$(handoff_rcx_rules) \
	  HANDOFF_MODES='$(HANDOFF_MODES)' HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	  tclsh $(FLOW_ROOT)/flow/scripts/handoff_manifest.tcl
	rm -rf $(HANDOFF_BUILD)/$(ROB_VARIANT)
	mv $(handoff_out) $(HANDOFF_BUILD)/$(ROB_VARIANT)
