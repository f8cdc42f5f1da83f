# Top-level testbench of rob_top under Verilator.
#
#   make sim-build                 build the bench once
#   make sim-run TEST=workload     one run by name, with its own plusargs
#   make sim-all                   every run of the sign-off bench in turn
#   make sim-all VARIANT=b         the same for rev B (SACK_EXPORT 1), with its own runs
#   make sim-run TEST=random SIM_ARGS=+seed=7 +trace_flow=517

SIM_MK := $(lastword $(MAKEFILE_LIST))
SIM_ROOT := $(abspath $(dir $(SIM_MK))/..)
VARIANT ?= a
SIM_BUILD ?= $(SIM_ROOT)/build/sim$(if $(filter b,$(VARIANT)),-b)
SIM_THREADS ?= 2
SIM_PERIOD_NS ?= 1.1

sim_rtl = $(shell cat $(SIM_ROOT)/rtl/files_top.f) rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_128x64.v \
  tb/models/icg_model.v
sim_bench = tb/rob_model.sv tb/rob_bench_pkg.sv tb/rob_tb.sv
sim_include = tb/rob_tb_tests.svh
sim_defines = $(if $(filter b,$(VARIANT)),+define+ROB_SACK_EXPORT=1)

# RUNS
# name: plusargs; the same lists stand in the bench entries of the design descriptions
sim_runs_a = workload latency reorder timeout backpressure ecc core_reset ring_reset reset_config reset_snapshot \
  spill_ring random
sim_runs_b = $(sim_runs_a) sack_backpressure sack_tick_full sack_sustained
sim_runs = $(sim_runs_$(VARIANT))
sim_args_workload = +test=workload +seed=20
sim_args_latency = +test=latency
sim_args_reorder = +test=reorder
sim_args_timeout = +test=timeout
sim_args_backpressure = +test=backpressure +seed=3
sim_args_ecc = +test=ecc
sim_args_core_reset = +test=core_reset +seed=5
sim_args_ring_reset = +test=ring_reset,ring_reset_word +seed=6
sim_args_reset_config = +test=reset_config +verilator+rand+reset+2
sim_args_reset_snapshot = +test=reset_snapshot +verilator+rand+reset+2
sim_args_spill_ring = +test=spill_ring
sim_args_random = +test=random +seed=11
sim_args_sack_backpressure = +test=sack_backpressure +seed=7
sim_args_sack_tick_full = +test=sack_tick_full
sim_args_sack_sustained = +test=workload +tick_cycles=6144

SIM_BIN = $(SIM_BUILD)/obj/bench

.PHONY: sim-build sim-run sim-all

sim-build: $(SIM_BIN)

$(SIM_BIN): $(addprefix $(SIM_ROOT)/,$(sim_rtl) $(sim_bench) $(sim_include))
	mkdir -p $(SIM_BUILD)
	cd $(SIM_ROOT) && verilator --binary --timing -j $(SIM_THREADS) --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD --timescale 1ns/1ps \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Itb $(sim_defines) --top-module rob_tb \
	  --Mdir $(SIM_BUILD)/obj -o bench $(sim_rtl) $(sim_bench) > $(SIM_BUILD)/build.log 2>&1 \
	  || (tail -20 $(SIM_BUILD)/build.log; exit 1)

# The run passes when its last line before the simulator's own report is BENCH PASS.
sim-run: $(SIM_BIN)
	cd $(SIM_ROOT) && $(SIM_BIN) +verilator+seed+1 $(sim_args_$(TEST)) $(SIM_ARGS) +period_ns=$(SIM_PERIOD_NS) \
	  > $(SIM_BUILD)/run.$(TEST).log 2>&1; \
	  grep -E '^(FIGURE|BENCH)' $(SIM_BUILD)/run.$(TEST).log | tail -12; \
	  grep -v '^- ' $(SIM_BUILD)/run.$(TEST).log | grep -v '^FIGURE' | tail -1 | grep -qx 'BENCH PASS'

sim-all: $(SIM_BIN)
	@failed=0; for run in $(sim_runs); do \
	  echo "== $$run"; $(MAKE) --no-print-directory -f $(SIM_MK) VARIANT=$(VARIANT) sim-run TEST=$$run || failed=1; \
	done; exit $$failed
