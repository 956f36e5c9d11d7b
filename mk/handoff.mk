# ======================================================================
# handoff.mk  Views handed to chip integration
# ======================================================================

HANDOFF_DIR     := build/handoff
HANDOFF_WORK    := build/handoff_work
HANDOFF_PYTHON  ?= python3
HANDOFF_LEVELS  ?= pielinen_sre replay_engine
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# GDS of each level, the filled one that sign-off read, and the DEF of
# the layout under it.
HANDOFF_GDS_pielinen_sre  ?= 6_fill.gds
HANDOFF_GDS_replay_engine ?= 6_fill.gds
HANDOFF_DEF_pielinen_sre  ?= 6_final.def
HANDOFF_DEF_replay_engine ?= 6_final.def

# Layout folder and sign-off run of each level
HANDOFF_BUILD_pielinen_sre  ?= $(TOP_DIR)
HANDOFF_BUILD_replay_engine ?= $(RE_DIR)

HANDOFF_SIGNOFF_pielinen_sre  ?= build/signoff/pielinen_sre
HANDOFF_SIGNOFF_replay_engine ?= build/signoff/replay_engine

HANDOFF_VIEWS_pielinen_sre  := $(HANDOFF_BUILD_pielinen_sre)/views
HANDOFF_VIEWS_replay_engine := $(HANDOFF_BUILD_replay_engine)/abstract
HANDOFF_FLAT_DIR            ?= $(FLAT_DIR)

HANDOFF_MODES_pielinen_sre  := func shift capture
HANDOFF_MODES_replay_engine := func shift

.PHONY: handoff handoff-views handoff-bad-cases handoff-sdc-judge

## handoff            GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
handoff: $(HANDOFF_BUILD_pielinen_sre)/$(HANDOFF_GDS_pielinen_sre) $(TOP_VIEWS) \
         $(RE_DIR)/$(HANDOFF_GDS_replay_engine) abstract-replay_engine
	@$(MAKE) --no-print-directory handoff-views

# ----------------------------------------------------------------------
# Hand-off list
# ----------------------------------------------------------------------
# One row a file: hand-off name, how it is made, its source, the sign-off
# reports that must have read the source, and the file that the source
# must not be older than. A layout row hands nothing off. It ties the
# run's netlist and parasitics to the layout at hand.
HANDOFF_EMPTY :=
HANDOFF_SPACE := $(HANDOFF_EMPTY) $(HANDOFF_EMPTY)
HANDOFF_COMMA := ,

handoff_run   = $(HANDOFF_SIGNOFF_$(1))/report.json
handoff_top   = $(if $(filter pielinen_sre,$(HANDOFF_LEVELS)),$(call handoff_run,pielinen_sre))
handoff_reads = $(or $(subst $(HANDOFF_SPACE),$(HANDOFF_COMMA),$(strip $(1))),-)

# $(call handoff_view_rows,LEVEL,READ_BY_TOP)
handoff_view_rows = \
  $(1).gds|copy|$(HANDOFF_BUILD_$(1))/$(HANDOFF_GDS_$(1))|$(call handoff_reads,$(call handoff_run,$(1)) $(2))|- \
  -|layout|$(HANDOFF_BUILD_$(1))/$(HANDOFF_DEF_$(1))|$(call handoff_run,$(1))|- \
  $(1).lef|copy|$(HANDOFF_VIEWS_$(1))/$(1).lef|$(call handoff_reads,$(2))|$(HANDOFF_BUILD_$(1))/6_final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib|copy|$(HANDOFF_VIEWS_$(1))/$(1)_$(corner).lib|$(call \
    handoff_reads,$(2))|$(HANDOFF_BUILD_$(1))/6_final.odb) \
  $(1).v|copy|$(HANDOFF_SIGNOFF_$(1))/layout/final.v|-|- \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef|copy|$(HANDOFF_SIGNOFF_$(1))/parasitics/$(corner).spef|-|-)

handoff_sdc_rows = $(foreach mode,$(HANDOFF_MODES_$(1)),$(1)_$(mode).sdc|sdc|constraints/$(1)_$(mode).sdc|$(call \
                     handoff_run,$(1))|-)

# The lane skew reports keep no record of the parasitics that they read.
HANDOFF_LANE_ROWS = \
  lane_skew_slow.rpt|copy|$(HANDOFF_FLAT_DIR)/lane_skew_slow.rpt|-|$(HANDOFF_SIGNOFF_pielinen_sre)/parasitics/slow_1p08V_125C.spef \
  lane_skew_fast.rpt|copy|$(HANDOFF_FLAT_DIR)/lane_skew_fast.rpt|-|$(HANDOFF_SIGNOFF_pielinen_sre)/parasitics/fast_1p32V_m40C.spef

HANDOFF_ROWS = \
  $(if $(filter pielinen_sre,$(HANDOFF_LEVELS)),$(call handoff_view_rows,pielinen_sre) \
    $(call handoff_sdc_rows,pielinen_sre) $(HANDOFF_LANE_ROWS)) \
  $(if $(filter replay_engine,$(HANDOFF_LEVELS)),$(call handoff_view_rows,replay_engine,$(handoff_top)) \
    $(call handoff_sdc_rows,replay_engine))

HANDOFF_SDCS = $(foreach level,$(HANDOFF_LEVELS),\
                 $(foreach mode,$(HANDOFF_MODES_$(level)),$(HANDOFF_DIR)/$(level)_$(mode).sdc))

# $(call handoff_list,FILE,ROWS)
define handoff_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(foreach row,$(2),'$(row)') | tr '|' '\t' > $(1)
endef

## handoff-views      the hand-off from the layouts and sign-off runs at hand, without building
handoff-views:
	$(call handoff_list,$(HANDOFF_DIR)/sources.tsv,$(HANDOFF_ROWS))
	@$(HANDOFF_PYTHON) scripts/handoff_views.py copy --manifest $(HANDOFF_DIR)/sources.tsv --folder $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory $(HANDOFF_SDCS)
	@$(HANDOFF_PYTHON) scripts/handoff_views.py check --manifest $(HANDOFF_DIR)/sources.tsv \
	  --corners $(HANDOFF_CORNERS) --folder $(HANDOFF_WORK)

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# Each mode's constraints are read on the final netlist and parasitics
# that sign-off used and written out, so that the budgets which they
# count from the mean clock arrival become plain values. The written
# file is read back in a session of its own and must time every
# endpoint and port alike. Sign-off times with the platform's libraries,
# so the budgets are measured with them too.
HANDOFF_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

handoff_liberty_replay_engine = $(HANDOFF_LIB)/sg13g2_stdcell_$(1).lib
handoff_liberty_pielinen_sre  = $(HANDOFF_LIB)/sg13g2_stdcell_$(1).lib \
  $(HANDOFF_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_$(subst m40C,m55C,$(1)).lib \
  $(HANDOFF_VIEWS_replay_engine)/replay_engine_$(1).lib

handoff_liberty = $(foreach corner,$(HANDOFF_CORNERS),$(corner) {$(call handoff_liberty_$(1),$(corner))})
handoff_spef    = $(HANDOFF_SIGNOFF_$(1))/parasitics/$(2).spef
handoff_spefs   = $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(call handoff_spef,$(1),$(corner)))

# The partition's views are left out of the prerequisites, whose rules
# would follow them back into the layout. The top's sign-off run read
# them, as the hand-off check confirms.
handoff_timing  = $(HANDOFF_SIGNOFF_$(1))/layout/final.v $(foreach corner,$(HANDOFF_CORNERS),\
                    $(call handoff_spef,$(1),$(corner)) $(filter $(HANDOFF_LIB)/%,$(call handoff_liberty_$(1),$(corner))))

# $(call handoff_session,LEVEL,MODE,SDC,SLACKS,LOG[,WRITTEN])
handoff_session = HANDOFF_DESIGN=$(1) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
  HANDOFF_LIBERTY="$(call handoff_liberty,$(1))" HANDOFF_SPEFS="$(call handoff_spefs,$(1))" \
  HANDOFF_NETLIST=$(HANDOFF_SIGNOFF_$(1))/layout/final.v HANDOFF_SDC=$(3) HANDOFF_SLACKS=$(4) \
  $(if $(6),HANDOFF_WRITE=$(6)) sta -no_init -exit scripts/handoff_sdc.tcl > $(5) 2>&1

# $(call handoff_sdc_check,LEVEL,MODE,WRITTEN,SOURCE_SLACKS,FOLDER,OUT)
define handoff_sdc_check
	-@$(call handoff_session,$(1),$(2),$(3),$(5)/check.tsv,$(5)/check.log)
	@$(HANDOFF_PYTHON) scripts/handoff_sdc.py --written $(3) --source-slacks $(4) --check-slacks $(5)/check.tsv \
	  --check-log $(5)/check.log --source constraints/$(1)_$(2).sdc --signoff $(HANDOFF_SIGNOFF_$(1)) \
	  --out $(6) --folder $(5)
endef

# $(call handoff_sdc_rule,LEVEL,MODE)
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)_$(2).sdc: HANDOFF_FOLDER := $(HANDOFF_WORK)/$(1)_$(2)
$(HANDOFF_DIR)/$(1)_$(2).sdc: constraints/$(1)_$(2).sdc $(call handoff_timing,$(1)) \
                              scripts/handoff_sdc.tcl scripts/handoff_sdc.py
	@echo "hand-off   $(1)_$(2).sdc"
	@rm -rf $$(HANDOFF_FOLDER) && mkdir -p $$(HANDOFF_FOLDER)
	-@$$(call handoff_session,$(1),$(2),$$<,$$(HANDOFF_FOLDER)/source.tsv,$$(HANDOFF_FOLDER)/write.log,$$(HANDOFF_FOLDER)/written.sdc)
	$$(call handoff_sdc_check,$(1),$(2),$$(HANDOFF_FOLDER)/written.sdc,$$(HANDOFF_FOLDER)/source.tsv,$$(HANDOFF_FOLDER),$$@)
endef

$(foreach level,pielinen_sre replay_engine,$(foreach mode,$(HANDOFF_MODES_$(level)),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode)))))

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------
# The cases are made from the partition's views and its functional
# constraints, written by an earlier hand-off. Each check must fail and
# name the fault.
HANDOFF_CASES := $(CASE_DIR)/handoff
HANDOFF_CASE_ROWS = $(call handoff_view_rows,replay_engine)

# A written file judged in a case folder, JUDGE_SDC in JUDGE_FOLDER
HANDOFF_CASE_SLACKS := $(HANDOFF_WORK)/replay_engine_func/source.tsv

handoff-sdc-judge:
	@mkdir -p $(JUDGE_FOLDER)
	$(call handoff_sdc_check,replay_engine,func,$(JUDGE_SDC),$(HANDOFF_CASE_SLACKS),$(JUDGE_FOLDER),$(JUDGE_FOLDER)/out.sdc)

# $(call handoff_view_case,NAME,FAULT,PATTERN)
define handoff_view_case
	$(call handoff_list,$(HANDOFF_CASES)/$(1)/sources.tsv,$(HANDOFF_CASE_ROWS))
	@$(HANDOFF_PYTHON) tests/cases/handoff_faults.py views --manifest $(HANDOFF_CASES)/$(1)/sources.tsv $(2)
	$(call expect_fail,handoff/$(1),$(HANDOFF_PYTHON) scripts/handoff_views.py check \
	  --manifest $(HANDOFF_CASES)/$(1)/sources.tsv --corners $(HANDOFF_CORNERS) --folder $(HANDOFF_CASES)/$(1),$(3))
endef

handoff-bad-cases:
	$(call check_inputs,$(HANDOFF_WORK)/replay_engine_func/written.sdc $(HANDOFF_CASE_SLACKS))
	$(call handoff_view_case,empty_view,--empty replay_engine_fast_1p32V_m40C.spef,view/replay_engine_fast_1p32V_m40C.spef)
	$(call handoff_view_case,missing_view,--remove replay_engine.lef,view/replay_engine.lef)
	$(call handoff_view_case,fast_as_slow,--swap replay_engine_fast_1p32V_m40C.lib replay_engine_slow_1p08V_125C.lib,\
	  corners/replay_engine)
	$(call handoff_view_case,other_gds,--stand-in replay_engine.gds,judged/$(HANDOFF_CASES)/other_gds)

	@$(HANDOFF_PYTHON) tests/cases/handoff_faults.py budget --sdc $(HANDOFF_WORK)/replay_engine_func/written.sdc \
	  --port job_valid --add 0.5 --out $(HANDOFF_CASES)/sdc_budget/written.sdc
	$(call expect_fail,handoff/sdc_budget,$(MAKE) --no-print-directory handoff-sdc-judge \
	  JUDGE_SDC=$(HANDOFF_CASES)/sdc_budget/written.sdc JUDGE_FOLDER=$(HANDOFF_CASES)/sdc_budget,ports)
	$(call expect_fail,handoff/sdc_source,$(MAKE) --no-print-directory handoff-sdc-judge \
	  JUDGE_SDC=constraints/replay_engine_func.sdc JUDGE_FOLDER=$(HANDOFF_CASES)/sdc_source,plain/)
	@echo "hand-off bad cases: every check failed where it must"
