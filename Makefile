# Reorder buffer: benches, models, implementation and sign-off

.DEFAULT_GOAL := help
LEVELS = rob_slice rob_top
SIGNOFF_THREADS ?= 8

include $(wildcard mk/*.mk)

.PHONY: help ci ci-bench ci-mutants-a ci-mutants-b ci-early ci-check signoff
help:
	@echo "make ci         what CI runs: bench, coverage and mutants of both revisions, slice placement, early sign-off, floorplan check"
	@echo "make sim-all    the bench's twelve runs under Verilator"
	@echo "make model      Murphi models of the ordering protocol"
	@echo "make flow-place LEVEL=rob_slice    synthesis, floorplan and placement of one level"
	@echo "make signoff    both revisions to GDS, the sign-off of all four, flat timing and the project's own checks (REVISIONS=a for one)"

# CI
# The bench, coverage and mutants run for both revisions at both levels, side
# by side with the slice's placement, each sign-off run in a folder of its
# own, at 4 + 4 + 4 + 3 threads. The flow, the early sign-off and the
# floorplan check take rev A.
CI_OUT = build/signoff/ci
ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-bench ci-mutants-a ci-mutants-b ci-flow FLOW_THREADS=3
	$(MAKE) --no-print-directory ci-early ci-check

ci-bench:
	failed=0; for variant in a b; do \
	  for level in rob_top rob_slice; do \
	    signoff run signoff/$$level.toml -D variant=$$variant --only lock,design,bench,coverage -j 4 \
	      --out $(CI_OUT)/$$level-$$variant-bench || failed=1; \
	  done; \
	done; exit $$failed

ci-mutants-a ci-mutants-b: ci-mutants-%:
	failed=0; for level in rob_slice rob_top; do \
	  signoff run signoff/$$level.toml -D variant=$* --only mutants -j 4 --out $(CI_OUT)/$$level-$*-mutants || failed=1; \
	done; exit $$failed

ci-early: flow-top-synth
	signoff run signoff/rob_slice.toml --early build/flow/rob_slice/placed.odb
	signoff run signoff/rob_top.toml --early build/flow/rob_top/results/asap7/rob_top/base/1_2_yosys.v

ci-check: check-floorplan-broken

# SIGN-OFF
# Both revisions, each level from a clean checkout to GDS, the slice's views
# from its routed database, then the sign-off of the four configurations,
# flat timing of each revision, the floorplan comparison, the project's own
# checks and the hand-off views. A failure stops nothing that comes after
# it, so one run shows every miss; the target fails at the end if anything
# failed. The port-register clock check and the project's checks read rev A.
# REVISIONS=a (or b) runs one revision's part and its hand-off; the floorplan
# comparison needs both, so it runs only when both are named.
signoff_checks = checks $(if $(and $(filter a,$(REVISIONS)),$(filter b,$(REVISIONS))),check-floorplan-revisions) \
  "clock-ports LEVEL=rob_slice" "clock-ports LEVEL=rob_top" flat-timing-broken clock-ports-broken handoff
signoff:
	@failed=""; \
	for variant in $(REVISIONS); do \
	  for step in "flow-final LEVEL=rob_slice" "flow-abstract LEVEL=rob_slice" "flow-final LEVEL=rob_top"; do \
	    $(MAKE) --no-print-directory -f mk/flow.mk $$step ROB_VARIANT=$$variant \
	      || { failed="$$failed [$$step ROB_VARIANT=$$variant]"; break; }; \
	  done; \
	  for level in rob_slice rob_top; do \
	    signoff run signoff/$$level.toml -D variant=$$variant -j $(SIGNOFF_THREADS) \
	      || failed="$$failed [signoff $$level-$$variant]"; \
	  done; \
	  timing_build=build/timing; [ $$variant = a ] || timing_build=build/timing-$$variant; \
	  $(MAKE) --no-print-directory flat-timing FLAT_VARIANT=$$variant TIMING_BUILD=$(CURDIR)/$$timing_build \
	    || failed="$$failed [flat-timing $$variant]"; \
	done; \
	for check in $(signoff_checks); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed [$$check]"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed$$failed"; exit 1; fi; echo "make signoff: passed"
