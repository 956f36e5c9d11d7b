# ======================================================================
# power.mk  Workload power estimate of a placed or routed stage
# ======================================================================

POWER_DIR       := build/power
POWER_PERIOD    ?= 6.667
POWER_SEED      ?= 1
STAGE           ?= 3_2_place
POWER_RE_STAGE  ?= $(STAGE)
POWER_RE_DIR    ?= build/replay_engine
POWER_TOP_DIR   ?= build/pielinen_sre
POWER_SCOPE     := $(BENCH_TOP).dut

# A failed workload run stops the estimate. POWER_FAILED_RUN=keep takes
# the activity up to the failure instead, and the result says so.
POWER_FAILED_RUN ?= stop

POWER_SAIF      := $(POWER_DIR)/activity/workload_$(POWER_PERIOD).saif
POWER_RE_OUT    := $(POWER_DIR)/replay_engine/$(POWER_RE_STAGE).power
POWER_TOP_OUT   := $(POWER_DIR)/pielinen_sre/$(STAGE).power

## power-estimate-replay_engine  workload power of one engine at STAGE (3_2_place by default)
## power-estimate-pielinen_sre   workload power of the top at STAGE, four engine estimates added
.PHONY: power-estimate-replay_engine power-estimate-pielinen_sre

power-estimate-replay_engine: $(POWER_RE_OUT)
	@cat $<

power-estimate-pielinen_sre: $(POWER_TOP_OUT)
	@cat $<

# ----------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------
# The whole design below the bench's dut is written once and each level
# reads its own scope from the file.
$(POWER_DIR)/activity/files.f: $(RTL_FILES) $(BENCH_FILES) $(CELL_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) > $@

$(POWER_SAIF): $(POWER_DIR)/activity/files.f
	@echo "activity   workload at $(POWER_PERIOD) ns"
	@log=$(basename $@).log; \
	  $(call sim_activity_command,$<,$(BENCH_TOP),$(POWER_SEED),$@.part,$(POWER_SCOPE)) \
	    +test=workload +period_ns=$(POWER_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^NOTE ' -e '^\s*$$' $$log | tail -n 1); \
	  test -s $@.part || { tail -n 20 $$log; echo "activity: no SAIF written"; exit 1; }; \
	  rm -f $@.failed; \
	  if [ "$$last" != "BENCH PASS" ]; then \
	    failure=$$(grep -m1 'BENCH FAIL' $$log || echo "$$last"); \
	    if [ "$(POWER_FAILED_RUN)" != keep ]; then rm -f $@.part; echo "activity: workload run failed: $$failure"; exit 1; fi; \
	    echo "$$failure" > $@.failed; \
	  fi; \
	  mv -f $@.part $@

# ----------------------------------------------------------------------
# Estimates
# ----------------------------------------------------------------------
# $(call power_estimate,DESIGN,DATABASE,SDC,SCOPE,OUT,EXTRA_ENVIRONMENT)
define power_estimate
	$(call check_inputs,$(2) $(POWER_SAIF))
	$(call pnr_step,scripts/power_estimate.tcl,$(dir $(5)),$(3),power_$(basename $(notdir $(5))), \
	  POWER_DESIGN=$(1) POWER_STAGE=$(basename $(notdir $(5))) POWER_DATABASE=$(abspath $(2)) \
	  POWER_SAIF=$(abspath $(POWER_SAIF)) POWER_SCOPE=$(4) POWER_SUMMARY=$(abspath $(5)).part $(6))
	@if [ -s $(POWER_SAIF).failed ]; then \
	  echo "  activity up to a failed workload run at $(POWER_PERIOD) ns: $$(cat $(POWER_SAIF).failed)" >> $(5).part; \
	fi
	@mv -f $(5).part $(5)
endef

$(POWER_RE_OUT): $(POWER_SAIF) FORCE
	$(call power_estimate,replay_engine,$(POWER_RE_DIR)/$(POWER_RE_STAGE).odb,$(RE_SDC),$(POWER_SCOPE).u_engine0,$@)

$(POWER_TOP_OUT): $(POWER_SAIF) $(POWER_RE_OUT) FORCE
	$(call power_estimate,pielinen_sre,$(POWER_TOP_DIR)/$(STAGE).odb,$(TOP_SDC),$(POWER_SCOPE),$@, \
	  ENGINE_DIR=$(abspath $(ENGINE_DIR)) POWER_PARTITION=$(abspath $(POWER_RE_OUT)))
