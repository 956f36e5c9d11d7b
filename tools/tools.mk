# ======================================================================
# tools.mk  Tool commands and the recipes that call them
# ======================================================================

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# Versions go into every stage stamp, so a new tool release reruns the flow.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | head -1; \
                         $(EQUIV) --version 2>&1 | head -1)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# $(call synth_step,TOP,OUT_DIR,SDC,RTL_FILES)
define synth_step
	@mkdir -p $(2)/logs
	@echo "synthesis  $(1)"
	@THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) \
	  > $(2)/logs/1_synth.log 2>&1 || { tail -30 $(2)/logs/1_synth.log; exit 1; }
	@grep -h 'Note: \[FLOW-040\]' $(2)/logs/1_synth.log || true
endef

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------
# Warnings that a constraint file may give without stopping a stage.
# STA-3793: the functional mode holds scan_en at 0, which reaches the
# partitions' scan_en pins; their timing models are written with it free,
# and only shift arcs hang on it, which the shift mode times.
PNR_SDC_WARNINGS_ALLOWED := STA-3793

# $(call pnr_step,SCRIPT,RESULTS_DIR,SDC,LOG_NAME,EXTRA_ENVIRONMENT)
define pnr_step
	@mkdir -p $(2)/logs
	@echo "layout     $(4)"
	@RESULTS_DIR=$(abspath $(2)) REPORTS_DIR=$(abspath $(2))/reports SDC_FILE=$(abspath $(3)) \
	  SDC_WARNINGS_ALLOWED="$(PNR_SDC_WARNINGS_ALLOWED)" $(5) \
	  $(PNR) -threads $(THREADS) -exit $(1) > $(2)/logs/$(4).log 2>&1 \
	  || { tail -30 $(2)/logs/$(4).log; exit 1; }
endef

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------
# $(call equiv_step,TOP,RTL_FILES,NETLIST,STAGES_DIR,WORK_DIR,CLOCKS,SCAN_OUTPUTS[,BLACK_BOXES])
define equiv_step
	@echo "equivalence $(3)"
	@THREADS=$(THREADS) tools/equiv.sh $(1) "$(2)" $(3) $(4) $(5) "$(6)" "$(7)" "$(8)"
endef

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------
# $(call sim_command,FILE_LIST,TOP,SEED) gives the command alone
sim_command = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# $(call sim_random_start_command,FILE_LIST,TOP,SEED,START_SEED,MODULE)
# gives the command alone, which runs every instance of MODULE in two
# states from random power-up values drawn from START_SEED
sim_random_start_command = $(SIM) sim -f $(1) --top $(2) --seed $(3) --two-state=random:$(4) --two-state-module $(5)

# $(call sim_activity_command,FILE_LIST,TOP,SEED,SAIF,SCOPE) gives the
# command alone, which writes the toggle counts below SCOPE as SAIF
sim_activity_command = $(SIM) sim -f $(1) --top $(2) --seed $(3) --activity $(4) --activity-scope $(5)

# The simulator reports a failed assertion on a line of this form and
# runs on, so a bench log is searched for it.
SIM_ERROR_PATTERN := ^ERROR:

# $(call sim_step,FILE_LIST,TOP,SEED)
define sim_step
	$(SIM) sim -f $(1) --top $(2) --seed $(3)
endef

# Netlist and short four-state checks: specify blocks off, so the kit's
# SRAM model times nothing, and the thread count of the flow.
# $(call sim_check_step,FILE_LIST,TOP,SEED)
define sim_check_step
	$(SIM) sim -f $(1) --top $(2) --seed $(3) -nospecify --threads $(THREADS)
endef
