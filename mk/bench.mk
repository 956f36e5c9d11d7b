# ======================================================================
# bench.mk  Testbench cases, builds and runs
# ======================================================================

PYTHON       ?= python3
VERILATOR    ?= verilator
BENCH_JOBS   ?= 4
BENCH_SEED   ?= 1
BENCH_PERIOD ?= 6.667

BENCH_DIR    := build/bench
BENCH_TOP    := pielinen_sre_tb
BENCH_RUNS   := workload multipass config core_reset lane_reset rx_stop arm_sweep backpressure refused abort lane_fault scan_clock \
                start_in_reset late_lane_clock
SYNC_RUNS    := workload arm_sweep
RANDOM_START_RUN   := late_lane_clock
RANDOM_START_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16

SRAM_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS  := tb/sg13g2_slgcp_1.sv tb/sg13g2_mux2_2.sv
RTL_FILES    := $(sort $(wildcard rtl/*.sv))
BENCH_FILES  := tb/pielinen_sre_tb.sv
SYNC_FILES   := $(filter-out rtl/sync_2ff.sv,$(RTL_FILES)) tb/sync_2ff_random.sv

VERILATOR_FLAGS := --binary --timing -j $(BENCH_JOBS) --top-module $(BENCH_TOP) \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                   -DFUNCTIONAL --x-initial unique --x-assign unique -O2

.PHONY: cases bench bench-four-state bench-random-sync bench-random-start bench-random-start-four-state

## cases                     regenerate the testbench cases from the models
## bench                     every testbench run in Verilator
## bench-four-state          every testbench run in the four-state simulator
## bench-random-sync         workload and ARM sweep with the random-delay synchronizer
## bench-random-start        late_lane_clock from 16 random power-up states in Verilator
## bench-random-start-four-state  late_lane_clock from 16 random two-state starts, four-state simulator

# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

# ----------------------------------------------------------------------
# Run verdicts
# ----------------------------------------------------------------------

# A run passes when it exits with 0 and its last line is BENCH PASS. The
# four-state simulator reports a failed assertion and runs on to BENCH
# PASS, so only its exit status shows the failure.
# bench_verdict(log), with the exit status in $$status
define bench_verdict
[ $$status -eq 0 ] \
	  && [ "$$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$$' $(1) | tail -n 1)" = "BENCH PASS" ] \
	  && ! grep -q -e 'BENCH FAIL' -e '%Error' $(1)
endef

# bench_failure(log), with the exit status in $$status
bench_failure = $$(grep -m1 -e 'BENCH FAIL' -e '%Error' -e '$(SIM_ERROR_PATTERN)' $(1) || echo "exit status $$status")

# run_bench(binary, folder, runs)
define run_bench
	@failed=0; for run in $(3); do \
	  start=$$(date +%s%N); \
	  $(1) +test=$$run +period_ns=$(BENCH_PERIOD) > $(2)/$$run.log 2>&1; status=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN { print (end - start) / 1e9 }'); \
	  figure=$$(grep -h '^FIGURE' $(2)/$$run.log | tr '\n' ' '); \
	  if $(call bench_verdict,$(2)/$$run.log); then \
	    printf '%-15s PASS %6.1f s  %s\n' $$run $$seconds "$$figure"; \
	  else \
	    printf '%-15s FAIL %6.1f s  %s\n' $$run $$seconds "$(call bench_failure,$(2)/$$run.log)"; failed=1; \
	  fi; \
	done; exit $$failed
endef

# run_seeds(command, folder), with the seed in $$seed inside the command
define run_seeds
	@mkdir -p $(2); failed=0; for seed in $(RANDOM_START_SEEDS); do \
	  log=$(2)/$(RANDOM_START_RUN)_seed$$seed.log; start=$$(date +%s%N); \
	  $(1) +test=$(RANDOM_START_RUN) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN { print (end - start) / 1e9 }'); \
	  if $(call bench_verdict,$$log); then \
	    printf '%s seed %-3s PASS %6.1f s\n' $(RANDOM_START_RUN) $$seed $$seconds; \
	  else \
	    printf '%s seed %-3s FAIL %6.1f s  %s\n' $(RANDOM_START_RUN) $$seed $$seconds "$(call bench_failure,$$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$(RANDOM_START_RUN): $$failed of $(words $(RANDOM_START_SEEDS)) random starts failed"; [ $$failed -eq 0 ]
endef

# ----------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------

$(BENCH_DIR)/verilator/Vpielinen_sre_tb: $(RTL_FILES) $(BENCH_FILES) $(CELL_MODELS)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D) $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(@D)/build.log 2>&1 \
	  || (tail -n 30 $(@D)/build.log; exit 1)

$(BENCH_DIR)/random_sync/Vpielinen_sre_tb: $(RTL_FILES) $(BENCH_FILES) $(CELL_MODELS) tb/sync_2ff_random.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D) $(SRAM_MODELS) $(CELL_MODELS) $(SYNC_FILES) $(BENCH_FILES) > $(@D)/build.log 2>&1 \
	  || (tail -n 30 $(@D)/build.log; exit 1)

bench: $(BENCH_DIR)/verilator/Vpielinen_sre_tb
	$(call run_bench,$<,$(BENCH_DIR)/verilator,$(BENCH_RUNS))

bench-random-sync: $(BENCH_DIR)/random_sync/Vpielinen_sre_tb
	$(call run_bench,$< +verilator+seed+$(BENCH_SEED),$(BENCH_DIR)/random_sync,$(SYNC_RUNS))

# The bench is built with --x-initial unique, so with rand+reset+2 every
# variable without an initial value starts from a value drawn from the seed.
bench-random-start: $(BENCH_DIR)/verilator/Vpielinen_sre_tb
	$(call run_seeds,$< +verilator+rand+reset+2 +verilator+seed+$$seed,$(BENCH_DIR)/random_start)

# ----------------------------------------------------------------------
# Four-state simulator
# ----------------------------------------------------------------------

$(BENCH_DIR)/four_state/files.f: $(RTL_FILES) $(BENCH_FILES) $(CELL_MODELS)
	@mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) > $@

bench-four-state: $(BENCH_DIR)/four_state/files.f
	$(call run_bench,$(call sim_command,$<,$(BENCH_TOP),$(BENCH_SEED)),$(BENCH_DIR)/four_state,$(BENCH_RUNS))

bench-random-start-four-state: $(BENCH_DIR)/four_state/files.f
	$(call run_seeds,$(call sim_random_start_command,$<,$(BENCH_TOP),$(BENCH_SEED),$$seed,pielinen_sre),$(BENCH_DIR)/random_start_four_state)
