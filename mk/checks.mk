# ======================================================================
# checks.mk  Project checks beside the sign-off command
# ======================================================================

CHECK_OUT      := build/checks
CHECK_STAGE    ?= 6_final
CHECK_STAGES   := 6_final 5_route_eco 5_route 4_cts 3_2_place
CHECK_RE_DIR   ?= build/replay_engine
CHECK_TOP_DIR  ?= build/pielinen_sre
CHECK_SIGNOFF  ?= build/signoff
CHECK_PYTHON   ?= python3
CHECK_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHECK_TOP_SDC  := constraints/pielinen_sre_func.sdc
CHECK_SHIFT_SDC ?= constraints/pielinen_sre_shift.sdc
CHECK_CAPTURE_SDC ?= constraints/pielinen_sre_capture.sdc
CHECK_RE_SDC   := constraints/replay_engine_func.sdc

CHECK_RE_STITCH_LOG  ?= $(CHECK_RE_DIR)/logs/3_1_global_place.log
CHECK_TOP_STITCH_LOG ?= $(CHECK_TOP_DIR)/logs/3_1_global_place.log

CHECK_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_CELLS       := build/checks/cells/sg13g2_stdcell.v
CHECK_CELL_MODELS := $(CHECK_CELLS) tb/sg13g2_slgcp_1.sv

# The checks judge the final layout. CHECK_STAGE=latest takes the last
# stage that each level has reached, to follow a layout in progress.
check_stage = $(if $(filter latest,$(CHECK_STAGE)),$(or $(firstword $(foreach stage,$(CHECK_STAGES),$(if \
                $(wildcard $(1)/$(stage).odb),$(stage)))),no_stage),$(CHECK_STAGE))
check_tree  = $(if $(filter 4_% 5_% 6_%,$(1)),1,0)

RE_CHECKED  = $(call check_stage,$(CHECK_RE_DIR))
TOP_CHECKED = $(call check_stage,$(CHECK_TOP_DIR))

CHECK_RE_NETLIST  ?= $(CHECK_RE_DIR)/$(RE_CHECKED).v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_DIR)/$(TOP_CHECKED).v
CHECK_RE_DB       ?= $(CHECK_RE_DIR)/$(RE_CHECKED).odb
CHECK_TOP_DB      ?= $(CHECK_TOP_DIR)/$(TOP_CHECKED).odb
CHECK_RE_CURRENTS ?= $(CHECK_SIGNOFF)/replay_engine/ir
CHECK_TOP_CURRENTS ?= $(CHECK_SIGNOFF)/pielinen_sre/ir

# $(call check_inputs,FILES) stops on the first missing or empty input.
define check_inputs
	@for file in $(1); do test -s "$$file" || { echo "FAIL  input $$file is missing or empty"; exit 1; }; done
endef

.PHONY: checks-replay_engine checks-pielinen_sre checks-scan-replay_engine checks-scan-pielinen_sre \
        checks-reset-pielinen_sre checks-flat-pielinen_sre checks-clocks-pielinen_sre checks-scanports-pielinen_sre \
        checks-scanen-pielinen_sre checks-utilization-replay_engine checks-channels-pielinen_sre checks-ir-pielinen_sre \
        checks-em-replay_engine checks-em-pielinen_sre checks-fillrules-pielinen_sre checks-bad-cases \
        checks-gating-replay_engine checks-gating-pielinen_sre checks-bad-gate_enable \
        checks-bad-dout_gate

## checks-replay_engine      partition checks beside sign-off (CHECK_STAGE=latest for a layout in progress)
## checks-pielinen_sre       top checks beside sign-off, flat timing and clock trees included
## checks-fillrules-pielinen_sre  the kit's fill rules on the top's filled GDS
## checks-bad-cases          every check on its bad inputs, each of which must fail
## checks-bad-gate_enable    the partition's gate enable proof on its bad case alone
## checks-bad-dout_gate      the top's gate enable proof on its bad case alone

RE_CHECKS  := checks-scan-replay_engine checks-utilization-replay_engine checks-em-replay_engine \
              checks-gating-replay_engine
TOP_CHECKS := checks-scan-pielinen_sre checks-reset-pielinen_sre checks-flat-pielinen_sre \
              checks-clocks-pielinen_sre checks-scanports-pielinen_sre checks-scanen-pielinen_sre \
              checks-channels-pielinen_sre checks-ir-pielinen_sre checks-em-pielinen_sre checks-gating-pielinen_sre

# $(call check_all,LEVEL,TARGETS) runs every check and fails if one did.
define check_all
	@failed=0; summary=""; for target in $(2); do \
	  echo "== $$target"; \
	  if $(MAKE) --no-print-directory $$target; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  summary="$$summary$$(printf '%-4s  %s' $$verdict $$target)\n"; \
	done; \
	echo "== $(1) summary"; printf "$$summary"; exit $$failed
endef

checks-replay_engine:
	$(call check_all,replay_engine,$(RE_CHECKS))

checks-pielinen_sre:
	$(call check_all,pielinen_sre,$(TOP_CHECKS))

# ----------------------------------------------------------------------
# Cell models for netlist simulation
# ----------------------------------------------------------------------
# Flop models from Liberty update Q by non-blocking assignment, so a
# flop behind a deeper clock branch still samples the old data. The
# clock gate has no function in Liberty and takes its model from tb/.
$(CHECK_CELLS): $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $<; write_verilog -noattr $@.body"
	{ echo '// sg13g2_stdcell.v  Cell models, generated from Liberty by mk/checks.mk'; \
	  echo '`timescale 1ns / 1ps'; cat $@.body; } > $@
	rm -f $@.body

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------
# Spare flops of each level, as the floorplan datasheet gives them. The
# top's netlist holds those of its four engines as well.
CHECK_RE_SPARE_FLOPS  ?= 30
CHECK_TOP_SPARE_FLOPS ?= 149

# $(call scan_check,LEVEL,TOP,NETLISTS,MODELS,CHAINS,STITCH_LOG,BLOCK_OPTIONS,FOLDER,SPARE_FLOPS)
define scan_check
	@mkdir -p $(8)
	@rm -f $(8)/chains.json $(8)/scan_trace.json $(8)/files.f $(8)/sim.log $(dir $(8))scan_shift.*
	@echo "scan shift  $(1): $(3)"
	-@$(CHECK_PYTHON) scripts/scan_chains.py prepare --level $(1) --top $(2) $(addprefix --netlist ,$(3)) \
	  --cells $(CHECK_CELLS) --models $(4) --chains $(5) --stitch-log $(6) $(7) --spare-flops $(9) \
	  --out $(8) > $(8)/prepare.log 2>&1
	-@$(call sim_check_step,$(8)/files.f,scan_shift_tb,1) > $(8)/sim.log 2>&1
	@$(CHECK_PYTHON) scripts/scan_chains.py judge --level $(1) --log $(8)/sim.log --out $(8)
endef

checks-scan-replay_engine: $(CHECK_CELLS)
	$(call check_inputs,$(CHECK_RE_NETLIST))
	$(call scan_check,replay_engine,replay_engine,$(CHECK_RE_NETLIST),$(CHECK_CELL_MODELS),2,\
	  $(CHECK_RE_STITCH_LOG),,$(CHECK_OUT)/replay_engine/scan,$(CHECK_RE_SPARE_FLOPS))

# Engine E chain C is top chain 2E+C, so the top's netlist is simulated
# with the partition's netlist in every engine.
checks-scan-pielinen_sre: $(CHECK_CELLS)
	$(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_RE_NETLIST))
	$(call scan_check,pielinen_sre,pielinen_sre,$(CHECK_TOP_NETLIST) $(CHECK_RE_NETLIST),\
	  $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS),12,$(CHECK_TOP_STITCH_LOG),\
	  --block-log $(CHECK_RE_STITCH_LOG) --block-chains 8,$(CHECK_OUT)/pielinen_sre/scan,$(CHECK_TOP_SPARE_FLOPS))

# ----------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------
# $(call reset_check,RTL_FILES,FOLDER)
define reset_check
	@mkdir -p $(2)
	@rm -f $(2)/sim.log $(dir $(2))reset_x.*
	@printf '%s\n' +define+FUNCTIONAL $(CHECK_SRAM_MODELS) tb/sg13g2_slgcp_1.sv tb/sg13g2_mux2_2.sv \
	  $(1) tb/reset_x_tb.sv > $(2)/files.f
	@echo "four-state reset: $(2)/files.f"
	-@$(call sim_check_step,$(2)/files.f,reset_x_tb,1) > $(2)/sim.log 2>&1
	@$(CHECK_PYTHON) scripts/reset_x.py --log $(2)/sim.log --out $(dir $(2))
endef

checks-reset-pielinen_sre:
	$(call reset_check,$(TOP_RTL),$(CHECK_OUT)/pielinen_sre/reset)

# ----------------------------------------------------------------------
# Flat view: flat timing and clock trees
# ----------------------------------------------------------------------
# The final view reads the netlists and parasitics that sign-off wrote
# for each level. Before that, the flow's netlists of the stage reached
# are read with parasitics extracted or estimated from their databases.
FLAT_DIR := $(CHECK_OUT)/pielinen_sre/flat

ifeq ($(CHECK_STAGE),6_final)
FLAT_TOP_NETLIST   = $(CHECK_SIGNOFF)/pielinen_sre/layout/final.v
FLAT_BLOCK_NETLIST = $(CHECK_SIGNOFF)/replay_engine/layout/final.v
FLAT_TOP_SPEF      = $(CHECK_SIGNOFF)/pielinen_sre/parasitics/@corner@.spef
FLAT_BLOCK_SPEF    = $(CHECK_SIGNOFF)/replay_engine/parasitics/@corner@.spef
FLAT_INPUTS        = $(FLAT_TOP_NETLIST) $(FLAT_BLOCK_NETLIST) $(subst @corner@,slow_1p08V_125C,$(FLAT_TOP_SPEF) \
                     $(FLAT_BLOCK_SPEF)) $(subst @corner@,fast_1p32V_m40C,$(FLAT_TOP_SPEF) $(FLAT_BLOCK_SPEF))
FLAT_TREES         = 1
else
FLAT_TOP_NETLIST   = $(CHECK_TOP_NETLIST)
FLAT_BLOCK_NETLIST = $(CHECK_RE_NETLIST)
FLAT_TOP_SPEF      = $(FLAT_DIR)/pielinen_sre.spef
FLAT_BLOCK_SPEF    = $(FLAT_DIR)/replay_engine.spef
FLAT_INPUTS        = $(FLAT_TOP_NETLIST) $(FLAT_BLOCK_NETLIST) $(CHECK_TOP_DB) $(CHECK_RE_DB)
FLAT_TREES         = $(if $(filter 1,$(call check_tree,$(TOP_CHECKED))),$(call check_tree,$(RE_CHECKED)),0)
endif

FLAT_ENV = CHECK_OUT=$(abspath $(FLAT_DIR)) CHECK_TOP=pielinen_sre CHECK_BLOCK=replay_engine \
           CHECK_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) CHECK_BLOCK_NETLIST=$(abspath $(FLAT_BLOCK_NETLIST)) \
           CHECK_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) CHECK_BLOCK_SPEF=$(abspath $(FLAT_BLOCK_SPEF)) \
           CHECK_TREES=$(FLAT_TREES) \
           CHECK_TOP_STAGE=$(if $(filter 6_final,$(CHECK_STAGE)),signoff,$(TOP_CHECKED)) \
           CHECK_BLOCK_STAGE=$(if $(filter 6_final,$(CHECK_STAGE)),signoff,$(RE_CHECKED))

# $(call flat_parasitics,LEVEL,DB,SPEF)
define flat_parasitics
	$(call pnr_step,scripts/level_parasitics.tcl,$(FLAT_DIR),$(CHECK_TOP_SDC),parasitics_$(1),\
	  CHECK_DB=$(abspath $(2)) CHECK_SPEF=$(abspath $(3)))
endef

.PHONY: flat-inputs
flat-inputs:
	$(call check_inputs,$(FLAT_INPUTS))
	@mkdir -p $(FLAT_DIR)
ifneq ($(CHECK_STAGE),6_final)
	@echo "flat view: top at $(TOP_CHECKED), partition at $(RE_CHECKED), not the final layout"
	$(call flat_parasitics,pielinen_sre,$(CHECK_TOP_DB),$(FLAT_DIR)/pielinen_sre.spef)
	$(call flat_parasitics,replay_engine,$(CHECK_RE_DB),$(FLAT_DIR)/replay_engine.spef)
endif

# $(call flat_check,SCRIPT,NAME,TSV_FILES[,SDC])
define flat_check
	@rm -f $(addprefix $(FLAT_DIR)/,$(3)) $(CHECK_OUT)/pielinen_sre/$(2).*
	$(call pnr_step,scripts/$(1).tcl,$(FLAT_DIR),$(or $(4),$(CHECK_TOP_SDC)),$(1)_slow,$(FLAT_ENV) CHECK_CORNER=slow)
	$(call pnr_step,scripts/$(1).tcl,$(FLAT_DIR),$(or $(4),$(CHECK_TOP_SDC)),$(1)_fast,$(FLAT_ENV) CHECK_CORNER=fast)
	@$(CHECK_PYTHON) scripts/tsv_verdict.py --check $(2) --level pielinen_sre \
	  --tsv $(addprefix $(FLAT_DIR)/,$(3)) --out $(CHECK_OUT)/pielinen_sre
endef

checks-flat-pielinen_sre: flat-inputs
	$(call flat_check,flat_timing,flat_timing,flat_setup_slow.tsv flat_hold_fast.tsv)

checks-clocks-pielinen_sre: flat-inputs
	$(call flat_check,clock_tree,clock_tree,clock_tree_slow.tsv clock_tree_fast.tsv)

# Every chain port in scan shift, with the routes to the scan pins
checks-scanports-pielinen_sre: flat-inputs
	$(call flat_check,scan_port_timing,scan_port_timing,scan_port_setup_slow.tsv scan_port_hold_fast.tsv,\
	  $(CHECK_SHIFT_SDC))

# scan_en in capture, where the tester switches it: setup and hold at
# both corners, and every pin that it reaches timed
checks-scanen-pielinen_sre: flat-inputs
	$(call flat_check,scan_enable_timing,scan_enable_timing,scan_enable_slow.tsv scan_enable_fast.tsv,\
	  $(CHECK_CAPTURE_SDC))

# ----------------------------------------------------------------------
# Utilization and channels
# ----------------------------------------------------------------------
# $(call layout_check,LEVEL,DB,SDC,STEP,OPTIONS)
define layout_check
	$(call check_inputs,$(2))
	@mkdir -p $(CHECK_OUT)/$(1)/layout
	@rm -f $(CHECK_OUT)/$(1)/layout/figures.tsv $(CHECK_OUT)/$(1)/$(4).*
	$(call pnr_step,scripts/layout_figures.tcl,$(CHECK_OUT)/$(1)/layout,$(3),layout_figures,\
	  CHECK_DB=$(abspath $(2)) CHECK_FIGURES=$(abspath $(CHECK_OUT)/$(1)/layout/figures.tsv))
	@$(CHECK_PYTHON) scripts/layout_figures.py $(4) --level $(1) --figures $(CHECK_OUT)/$(1)/layout/figures.tsv \
	  --stage $(notdir $(basename $(2))) $(5) --out $(CHECK_OUT)/$(1)
endef

# The target of 58% is held within 3 points. The floorplan check holds
# the placed partition to 2, and the clock tree and the repairs add
# cells after placement (1.6 points on the first routed partition).
# ----------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------
# The RTL carries each clock gate, so equivalence of a netlist against
# it cannot see a wrong enable. The placed netlist of each level is
# therefore also proved against an ungated reference, in which each
# gated group loads through its own condition on the free clock. It is
# the RTL from before the release 2.0 gates (GATING_BASE) with the later
# RTL changes applied as the diffs of their commits (GATING_MERGES).
# Changes that touch gated code are applied in their ungated form, one
# patch per module (GATING_PATCHES), in place of their commits.
GATING_BASE       ?= 6a4110a
GATING_MERGES     ?= f2d6b4b a27baf8 6fc4512 e64e55f 785a8ab
GATING_PATCHES    ?= tests/cases/gating/cmd_decoder.patch tests/cases/gating/bank_crossbar.patch \
                     tests/cases/gating/sample_bank.patch
GATING_DIR        := $(CHECK_OUT)/gating
GATING_RTL        := $(GATING_DIR)/reference
GATING_RE_NETLIST ?= $(CHECK_RE_DIR)/3_2_place.v
GATING_RE_STAGES  ?= $(CHECK_RE_DIR)/stages
GATING_TOP_NETLIST ?= $(CHECK_TOP_DIR)/3_2_place.v
GATING_TOP_STAGES  ?= $(CHECK_TOP_DIR)/stages
GATING_SRAM_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
GATING_TOP_RTL    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                       designs/pielinen_sre.json 2>/dev/null)
GATING_WITH       := the ungated RTL ($(GATING_BASE) with $(GATING_MERGES) and $(notdir $(GATING_PATCHES)))

# The project's patches apply without fuzz. The diff of f2d6b4b needs a
# fuzz of one line, because its context ends at the gated status queue.
$(GATING_RTL): $(GATING_PATCHES) mk/checks.mk
	@rm -rf $@ && mkdir -p $@
	git archive $(GATING_BASE) rtl | tar -x -C $@
	@for commit in $(GATING_MERGES); do \
	  git diff $$commit~1 $$commit -- rtl | patch -d $@ -p1 -s --no-backup-if-mismatch \
	    || { echo "FAIL  gating: the RTL change of $$commit does not apply"; rm -rf $@; exit 1; }; \
	done
	@for file in $(GATING_PATCHES); do \
	  patch -d $@ -p1 -s -F0 --no-backup-if-mismatch < $$file \
	    || { echo "FAIL  gating: $$file does not apply"; rm -rf $@; exit 1; }; \
	done

checks-gating-replay_engine: $(GATING_RTL)
	$(call check_inputs,$(GATING_RE_NETLIST))
	$(call equiv_step,replay_engine,$(addprefix $</,$(RE_RTL)),$(GATING_RE_NETLIST),$(GATING_RE_STAGES),\
	  $(GATING_DIR)/replay_engine,core_clk,scan_out) \
	  || { echo "FAIL  gating/replay_engine: $(GATING_RE_NETLIST) not proved equal to $(GATING_WITH)"; exit 1; }
	@echo "PASS  gating/replay_engine: $(GATING_RE_NETLIST) equal to $(GATING_WITH)"

checks-gating-pielinen_sre: $(GATING_RTL)
	$(call check_inputs,$(GATING_TOP_NETLIST))
	$(call equiv_step,pielinen_sre,$(addprefix $</,$(GATING_TOP_RTL)) $(GATING_SRAM_MODEL),$(GATING_TOP_NETLIST),\
	  $(GATING_TOP_STAGES),$(GATING_DIR)/pielinen_sre,core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3,scan_out,\
	  replay_engine RM_IHPSG13_1P_512x64_c2_bm_bist) \
	  || { echo "FAIL  gating/pielinen_sre: $(GATING_TOP_NETLIST) not proved equal to $(GATING_WITH)"; exit 1; }
	@echo "PASS  gating/pielinen_sre: $(GATING_TOP_NETLIST) equal to $(GATING_WITH)"

checks-utilization-replay_engine:
	$(call layout_check,replay_engine,$(CHECK_RE_DB),$(CHECK_RE_SDC),utilization,\
	  --target 58 --tolerance 3)

checks-channels-pielinen_sre:
	$(call layout_check,pielinen_sre,$(CHECK_TOP_DB),$(CHECK_TOP_SDC),channels,\
	  --master replay_engine --count 4 --width 30)

# ----------------------------------------------------------------------
# Static drop and grid currents
# ----------------------------------------------------------------------
checks-ir-pielinen_sre:
	@mkdir -p $(CHECK_OUT)/pielinen_sre
	@rm -f $(CHECK_OUT)/pielinen_sre/ir_split.*
	$(CHECK_PYTHON) scripts/ir_split.py --block-report $(CHECK_SIGNOFF)/replay_engine/report.json \
	  --top-report $(CHECK_SIGNOFF)/pielinen_sre/report.json --share 1.5 --limit 3.0 --out $(CHECK_OUT)/pielinen_sre

# $(call em_check,LEVEL,DB,SDC,CURRENTS)
define em_check
	$(call check_inputs,$(2))
	@mkdir -p $(CHECK_OUT)/$(1)/em
	@rm -f $(CHECK_OUT)/$(1)/em/shapes.tsv $(CHECK_OUT)/$(1)/grid_current.*
	$(call pnr_step,scripts/grid_shapes.tcl,$(CHECK_OUT)/$(1)/em,$(3),grid_shapes,\
	  CHECK_DB=$(abspath $(2)) CHECK_SHAPES=$(abspath $(CHECK_OUT)/$(1)/em/shapes.tsv))
	@$(CHECK_PYTHON) scripts/grid_current.py --level $(1) --shapes $(CHECK_OUT)/$(1)/em/shapes.tsv \
	  --currents $(4) --lef $(CHECK_TECH_LEF) --out $(CHECK_OUT)/$(1)
endef

checks-em-replay_engine:
	$(call em_check,replay_engine,$(CHECK_RE_DB),$(CHECK_RE_SDC),$(CHECK_RE_CURRENTS))

checks-em-pielinen_sre:
	$(call em_check,pielinen_sre,$(CHECK_TOP_DB),$(CHECK_TOP_SDC),$(CHECK_TOP_CURRENTS))

# ----------------------------------------------------------------------
# Slack with metal fill
# ----------------------------------------------------------------------
# The flow's extraction times the final database without and with the
# level's top-cell fill, and each endpoint's loss is taken from the
# slack that sign-off gives it. Setup is judged at slow, hold at fast.
.PHONY: checks-fillmargin-replay_engine checks-fillmargin-pielinen_sre

## checks-fillmargin-replay_engine  sign-off slack less the fill's loss, every partition endpoint
## checks-fillmargin-pielinen_sre   sign-off slack less the fill's loss, every top endpoint

FILL_SIGNOFF_TIMING := timing/func/slow_1p08V_125C/sta.tsv timing/func/fast_1p32V_m40C/sta.tsv
FILL_TABLES         := fill_endpoints_setup_slow.tsv fill_endpoints_hold_fast.tsv

# $(call fill_margin_command,LEVEL,TABLE_DIR,SIGNOFF_DIR,OUT_DIR)
fill_margin_command = $(CHECK_PYTHON) scripts/fill_margin.py --level $(1) --flow $(2) --signoff $(3) --out $(4)

# $(call fill_margin_check,LEVEL,LEVEL_DIR,SDC,ENVIRONMENT)
define fill_margin_check
	$(call check_inputs,$(2)/6_final.odb $(2)/6_fill.gds $(addprefix $(CHECK_SIGNOFF)/$(1)/,$(FILL_SIGNOFF_TIMING)))
	@rm -f $(addprefix $(2)/reports/,$(FILL_TABLES)) $(CHECK_OUT)/$(1)/fill_margin.* $(CHECK_OUT)/$(1)/fill_margin_*
	$(call pnr_step,scripts/fill_timing.tcl,$(2),$(3),fill_timing_slow,$(4) FILL_LEVEL=$(1) FILL_CORNER=slow \
	  FILL_GDS=$(abspath $(2)/6_fill.gds))
	$(call pnr_step,scripts/fill_timing.tcl,$(2),$(3),fill_timing_fast,$(4) FILL_LEVEL=$(1) FILL_CORNER=fast \
	  FILL_GDS=$(abspath $(2)/6_fill.gds))
	@$(call fill_margin_command,$(1),$(2)/reports,$(CHECK_SIGNOFF)/$(1),$(CHECK_OUT)/$(1))
endef

checks-fillmargin-replay_engine:
	$(call fill_margin_check,replay_engine,$(CHECK_RE_DIR),$(CHECK_RE_SDC))

checks-fillmargin-pielinen_sre:
	$(call fill_margin_check,pielinen_sre,$(CHECK_TOP_DIR),$(CHECK_TOP_SDC),$(TOP_ENV))

RE_CHECKS  += checks-fillmargin-replay_engine
TOP_CHECKS += checks-fillmargin-pielinen_sre

# ----------------------------------------------------------------------
# Fill rules of the top's own fill
# ----------------------------------------------------------------------
# The top's sign-off runs the kit's density rules, and its extra rules
# stay off there (over 10,000 cells), so both decks' fill rules are run
# on the filled GDS that the top hands off (scripts/fill_rules.sh).
CHECK_TOP_FILL_GDS  ?= $(CHECK_TOP_DIR)/6_fill.gds
CHECK_TOP_FILL_CELL ?= pielinen_sre

checks-fillrules-pielinen_sre:
	$(call check_inputs,$(CHECK_TOP_FILL_GDS))
	@echo "fill rules  pielinen_sre: $(CHECK_TOP_FILL_GDS)"
	@THREADS=$(THREADS) bash scripts/fill_rules.sh $(CHECK_TOP_FILL_GDS) $(CHECK_TOP_FILL_CELL) \
	  $(CHECK_OUT)/pielinen_sre/fill_rules

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------
# Each case is generated from the layout at hand and checked in a folder
# of its own. The check must fail, and its report must name the fault.
CASE_DIR := $(CHECK_OUT)/cases

# $(call expect_fail,NAME,COMMAND,PATTERN)
define expect_fail
	@echo "== bad case $(1)"
	@mkdir -p $(CASE_DIR)/$(1)
	@if $(2) > $(CASE_DIR)/$(1)/check.log 2>&1; then echo "FAIL  the check passed the bad case $(1)"; exit 1; fi
	@grep -E '^FAIL' $(CASE_DIR)/$(1)/check.log | grep -E '$(3)' \
	  || { echo "FAIL  the check failed on $(1) without naming $(3)"; exit 1; }
endef

CASE_MAKE = $(MAKE) --no-print-directory

checks-bad-gate_enable:
	@rm -rf $(CASE_DIR)/gate_enable && mkdir -p $(CASE_DIR)/gate_enable/src
	@cp -r rtl $(CASE_DIR)/gate_enable/src/
	@patch -d $(CASE_DIR)/gate_enable/src -p1 -s < tests/cases/gate_enable.patch
	$(call synth_step,replay_engine,$(CASE_DIR)/gate_enable/synth,$(RE_SDC),$(addprefix $(CASE_DIR)/gate_enable/src/,$(RE_RTL)))
	$(call expect_fail,gate_enable,$(CASE_MAKE) checks-gating-replay_engine \
	  GATING_RE_NETLIST=$(CASE_DIR)/gate_enable/synth/1_synth.v GATING_RE_STAGES=$(CASE_DIR)/gate_enable/synth/stages \
	  CHECK_OUT=$(CASE_DIR)/gate_enable,gating/replay_engine)

# The top is synthesized with the partition as a black box, as in the flow.
checks-bad-dout_gate: private export SYNTH_MACRO_LIBS = $(TOP_SRAM_LIB) $(abspath $(word 2,$(ENGINE_FILES)))
checks-bad-dout_gate: private export SYNTH_BLACKBOXES := replay_engine
checks-bad-dout_gate:
	@rm -rf $(CASE_DIR)/dout_gate && mkdir -p $(CASE_DIR)/dout_gate/src
	@cp -r rtl $(CASE_DIR)/dout_gate/src/
	@patch -d $(CASE_DIR)/dout_gate/src -p1 -s < tests/cases/gating/dout_gate.patch
	$(call synth_step,pielinen_sre,$(CASE_DIR)/dout_gate/synth,$(TOP_SDC),$(addprefix $(CASE_DIR)/dout_gate/src/,$(TOP_RTL)))
	$(call expect_fail,dout_gate,$(CASE_MAKE) checks-gating-pielinen_sre \
	  GATING_TOP_NETLIST=$(CASE_DIR)/dout_gate/synth/1_synth.v GATING_TOP_STAGES=$(CASE_DIR)/dout_gate/synth/stages \
	  CHECK_OUT=$(CASE_DIR)/dout_gate,gating/pielinen_sre)

checks-bad-cases: $(CHECK_CELLS) checks-bad-gate_enable checks-bad-dout_gate
	@mkdir -p $(CASE_DIR)
	@$(CHECK_PYTHON) tests/cases/scan_faults.py broken --netlist $(CHECK_RE_NETLIST) \
	  --out $(CASE_DIR)/scan_broken/replay_engine.v
	$(call expect_fail,scan_broken,$(CASE_MAKE) checks-scan-replay_engine \
	  CHECK_RE_NETLIST=$(CASE_DIR)/scan_broken/replay_engine.v CHECK_OUT=$(CASE_DIR)/scan_broken,chain[01])
	@$(CHECK_PYTHON) tests/cases/scan_faults.py swapped --netlist $(CHECK_TOP_NETLIST) --bits 9 10 \
	  --out $(CASE_DIR)/scan_swapped/pielinen_sre.v
	$(call expect_fail,scan_swapped,$(CASE_MAKE) checks-scan-pielinen_sre \
	  CHECK_TOP_NETLIST=$(CASE_DIR)/scan_swapped/pielinen_sre.v CHECK_OUT=$(CASE_DIR)/scan_swapped,chain(9|10))
	@$(CHECK_PYTHON) tests/cases/scan_faults.py reordered --netlist $(CHECK_TOP_NETLIST) --instance u_engine1 \
	  --out $(CASE_DIR)/scan_reordered/pielinen_sre.v
	$(call expect_fail,scan_reordered,$(CASE_MAKE) checks-scan-pielinen_sre \
	  CHECK_TOP_NETLIST=$(CASE_DIR)/scan_reordered/pielinen_sre.v CHECK_OUT=$(CASE_DIR)/scan_reordered,order/chain[23])
	@$(CHECK_PYTHON) tests/cases/scan_faults.py loose --netlist $(CHECK_RE_NETLIST) \
	  --out $(CASE_DIR)/scan_loose/replay_engine.v
	$(call expect_fail,scan_loose,$(CASE_MAKE) checks-scan-replay_engine \
	  CHECK_RE_NETLIST=$(CASE_DIR)/scan_loose/replay_engine.v CHECK_OUT=$(CASE_DIR)/scan_loose,loose_flops)
	@$(CHECK_PYTHON) tests/cases/scan_faults.py spare_lost --netlist $(CHECK_RE_NETLIST) \
	  --out $(CASE_DIR)/spare_lost/replay_engine.v
	$(call expect_fail,spare_lost,$(CASE_MAKE) checks-scan-replay_engine \
	  CHECK_RE_NETLIST=$(CASE_DIR)/spare_lost/replay_engine.v CHECK_OUT=$(CASE_DIR)/spare_lost,spare_flops)
	@$(CHECK_PYTHON) tests/cases/scan_faults.py mux_broken --netlist $(CHECK_TOP_NETLIST) \
	  --out $(CASE_DIR)/scan_mux_broken/pielinen_sre.v
	$(call expect_fail,scan_mux_broken,$(CASE_MAKE) checks-scan-pielinen_sre \
	  CHECK_TOP_NETLIST=$(CASE_DIR)/scan_mux_broken/pielinen_sre.v CHECK_OUT=$(CASE_DIR)/scan_mux_broken,chain(8|9|10|11))

	@$(CHECK_PYTHON) tests/cases/lost_reset.py --out $(CASE_DIR)/reset_lost/result_mux.sv
	$(call expect_fail,reset_lost,$(CASE_MAKE) checks-reset-pielinen_sre CHECK_OUT=$(CASE_DIR)/reset_lost \
	  TOP_RTL="$(patsubst rtl/result_mux.sv,$(CASE_DIR)/reset_lost/result_mux.sv,$(TOP_RTL))",unknown_cycles)

	@$(CHECK_PYTHON) tests/cases/slow_pin.py --netlist $(CHECK_RE_NETLIST) --port job_valid --cells 12 \
	  --out $(CASE_DIR)/flat_slow_input/replay_engine.v
	$(call expect_fail,flat_slow_input,$(CASE_MAKE) checks-flat-pielinen_sre \
	  FLAT_BLOCK_NETLIST=$(CASE_DIR)/flat_slow_input/replay_engine.v CHECK_OUT=$(CASE_DIR)/flat_slow_input,\
	  boundary/setup)
	@$(CHECK_PYTHON) tests/cases/slow_pin.py --netlist $(CHECK_TOP_NETLIST) --port 'lane0_data[5]' --cells 2 \
	  --out $(CASE_DIR)/lane_slow_pin/pielinen_sre.v
	$(call expect_fail,lane_slow_pin,$(CASE_MAKE) checks-clocks-pielinen_sre FLAT_TREES=1 \
	  FLAT_TOP_NETLIST=$(CASE_DIR)/lane_slow_pin/pielinen_sre.v CHECK_OUT=$(CASE_DIR)/lane_slow_pin,lane0/spread)
	@$(CHECK_PYTHON) tests/cases/diode_pin.py --netlist $(CHECK_TOP_NETLIST) --port 'lane2_data[9]' \
	  --out $(CASE_DIR)/lane_diode_only/pielinen_sre.v
	$(call expect_fail,lane_diode_only,$(CASE_MAKE) checks-clocks-pielinen_sre FLAT_TREES=1 \
	  FLAT_TOP_NETLIST=$(CASE_DIR)/lane_diode_only/pielinen_sre.v CHECK_OUT=$(CASE_DIR)/lane_diode_only,lane2_data\[9\]/)
	$(call pnr_step,tests/cases/wrong_pin_edge.tcl,$(CASE_DIR)/scan_pin_moved,$(CHECK_TOP_SDC),wrong_pin_edge,\
	  CASE_FROM=$(abspath $(CHECK_TOP_DIR)/3_2_place.odb) CASE_TO=$(abspath $(CASE_DIR)/scan_pin_moved/pielinen_sre.odb) \
	  CASE_PIN='scan_in[0]')
	$(call expect_fail,scan_pin_moved,$(CASE_MAKE) check-pielinen_sre \
	  TOP_CHECK_DB=$(CASE_DIR)/scan_pin_moved/pielinen_sre.odb,pin_order)
	@mkdir -p $(CASE_DIR)/scan_port_late
	sed 's/-max 10.0 \[all_outputs\]/-max 39.0 [all_outputs]/' $(CHECK_SHIFT_SDC) > $(CASE_DIR)/scan_port_late/shift.sdc
	$(call expect_fail,scan_port_late,$(CASE_MAKE) checks-scanports-pielinen_sre \
	  CHECK_SHIFT_SDC=$(CASE_DIR)/scan_port_late/shift.sdc CHECK_OUT=$(CASE_DIR)/scan_port_late,scan_out\[[0-9]+\]/setup)
	@mkdir -p $(CASE_DIR)/scan_enable_constant
	sed '/^set_case_analysis 1 \[get_ports scan_mode\]/a set_case_analysis 0 [get_ports scan_en]' $(CHECK_CAPTURE_SDC) \
	  > $(CASE_DIR)/scan_enable_constant/capture.sdc
	$(call expect_fail,scan_enable_constant,$(CASE_MAKE) checks-scanen-pielinen_sre \
	  CHECK_CAPTURE_SDC=$(CASE_DIR)/scan_enable_constant/capture.sdc CHECK_OUT=$(CASE_DIR)/scan_enable_constant,scan_en/setup)
	$(call expect_fail,clock_no_tree,$(CASE_MAKE) checks-clocks-pielinen_sre CHECK_STAGE=3_2_place \
	  CHECK_OUT=$(CASE_DIR)/clock_no_tree,tree/)

	$(call pnr_step,tests/cases/thin_partition.tcl,$(CASE_DIR)/utilization_thin,$(CHECK_RE_SDC),thin_partition,\
	  CASE_FROM=$(abspath $(CHECK_RE_DB)) CASE_TO=$(abspath $(CASE_DIR)/utilization_thin/replay_engine.odb))
	$(call expect_fail,utilization_thin,$(CASE_MAKE) checks-utilization-replay_engine \
	  CHECK_RE_DB=$(CASE_DIR)/utilization_thin/replay_engine.odb CHECK_OUT=$(CASE_DIR)/utilization_thin,utilization)
	$(call pnr_step,tests/cases/moved_partition.tcl,$(CASE_DIR)/channel_moved,$(CHECK_TOP_SDC),moved_partition,\
	  CASE_FROM=$(abspath $(CHECK_TOP_DB)) CASE_TO=$(abspath $(CASE_DIR)/channel_moved/pielinen_sre.odb) \
	  CASE_INSTANCE=u_engine1 CASE_SHIFT=12)
	$(call expect_fail,channel_moved,$(CASE_MAKE) checks-channels-pielinen_sre \
	  CHECK_TOP_DB=$(CASE_DIR)/channel_moved/pielinen_sre.odb CHECK_OUT=$(CASE_DIR)/channel_moved,u_engine0-u_engine1)

	$(call pnr_step,scripts/grid_shapes.tcl,$(CASE_DIR)/grid_overload,$(CHECK_RE_SDC),grid_shapes,\
	  CHECK_DB=$(abspath $(CHECK_RE_DB)) CHECK_SHAPES=$(abspath $(CASE_DIR)/grid_overload/shapes.tsv))
	@$(CHECK_PYTHON) tests/cases/grid_overload.py --shapes $(CASE_DIR)/grid_overload/shapes.tsv \
	  --out $(CASE_DIR)/grid_overload/ir
	$(call expect_fail,grid_overload,$(CASE_MAKE) checks-em-replay_engine \
	  CHECK_RE_CURRENTS=$(CASE_DIR)/grid_overload/ir CHECK_OUT=$(CASE_DIR)/grid_overload,VDD/Metal4)
	$(call pnr_step,scripts/grid_shapes.tcl,$(CASE_DIR)/macro_pin_overload,$(CHECK_TOP_SDC),grid_shapes,\
	  CHECK_DB=$(abspath $(CHECK_TOP_DB)) CHECK_SHAPES=$(abspath $(CASE_DIR)/macro_pin_overload/shapes.tsv))
	@$(CHECK_PYTHON) tests/cases/grid_overload.py --shapes $(CASE_DIR)/macro_pin_overload/shapes.tsv --kind pin \
	  --out $(CASE_DIR)/macro_pin_overload/ir
	$(call expect_fail,macro_pin_overload,$(CASE_MAKE) checks-em-pielinen_sre \
	  CHECK_TOP_CURRENTS=$(CASE_DIR)/macro_pin_overload/ir CHECK_OUT=$(CASE_DIR)/macro_pin_overload,VDD/Metal4)
	@$(CHECK_PYTHON) tests/cases/grid_overload.py --shapes $(CASE_DIR)/macro_pin_overload/shapes.tsv --kind pin \
	  --fault unmatched --out $(CASE_DIR)/macro_pin_unmatched/ir
	$(call expect_fail,macro_pin_unmatched,$(CASE_MAKE) checks-em-pielinen_sre \
	  CHECK_TOP_CURRENTS=$(CASE_DIR)/macro_pin_unmatched/ir CHECK_OUT=$(CASE_DIR)/macro_pin_unmatched,VDD/matched)
	@$(CHECK_PYTHON) tests/cases/ir_reports.py --out $(CASE_DIR)/ir_over/signoff
	$(call expect_fail,ir_over,$(CASE_MAKE) checks-ir-pielinen_sre CHECK_SIGNOFF=$(CASE_DIR)/ir_over/signoff \
	  CHECK_OUT=$(CASE_DIR)/ir_over,sum/VDD)
	@mkdir -p $(CASE_DIR)/fill_broken
	@$(CHECK_PYTHON) tests/cases/bad_fill.py --out $(CASE_DIR)/fill_broken/bad_fill.gds
	$(call expect_fail,fill_broken,$(CASE_MAKE) checks-fillrules-pielinen_sre \
	  CHECK_TOP_FILL_GDS=$(CASE_DIR)/fill_broken/bad_fill.gds CHECK_TOP_FILL_CELL=bad_fill \
	  CHECK_OUT=$(CASE_DIR)/fill_broken,M2Fil)
	$(call expect_fail,fill_margin_negative,$(call fill_margin_command,replay_engine,tests/cases/fill_margin/reports,\
	  tests/cases/fill_margin/signoff,$(CASE_DIR)/fill_margin_negative),slow/setup/estimate)
	$(call expect_fail,fill_margin_unmatched,$(call fill_margin_command,replay_engine,tests/cases/fill_margin/reports,\
	  tests/cases/fill_margin/signoff,$(CASE_DIR)/fill_margin_unmatched),fast/hold/matched)
	@echo "bad cases: every check failed where it must"

# ----------------------------------------------------------------------
# Lane windows, bit by bit
# ----------------------------------------------------------------------
# A study, not a check: each lane bit's window at the slow corner with
# the flow's extraction at the corner's wire capacitance, and lane 3's
# paths, for a top layout in LANE_DIR.
.PHONY: lane-windows

## gated-arrivals            clock arrival of each gated group against the mean (GATED_LEVEL, GATED_STAGE)
GATED_LEVEL ?= replay_engine
GATED_STAGE ?= 6_final
GATED_DIR    = build/$(GATED_LEVEL)
GATED_SDC    = $(if $(filter pielinen_sre,$(GATED_LEVEL)),$(TOP_SDC),$(RE_SDC))
GATED_ENV    = $(if $(filter pielinen_sre,$(GATED_LEVEL)),$(TOP_ENV)) LEVEL=$(GATED_LEVEL) STAGE=$(GATED_STAGE)

.PHONY: gated-arrivals
gated-arrivals:
	$(call check_inputs,$(GATED_DIR)/$(GATED_STAGE).odb)
	$(call pnr_step,scripts/gated_arrivals.tcl,$(GATED_DIR),$(GATED_SDC),gated_arrivals,$(GATED_ENV) \
	  OUT_FILE=$(abspath $(GATED_DIR))/reports/gated_arrivals.tsv)
	@column -t $(GATED_DIR)/reports/gated_arrivals.tsv

## lane-windows              per-bit lane windows of a top layout (LANE_DIR, LANE_STAGE)
LANE_DIR   ?= $(TOP_DIR)
LANE_STAGE ?= 6_final

lane-windows:
	$(call check_inputs,$(LANE_DIR)/$(LANE_STAGE).odb)
	$(call pnr_step,scripts/lane_windows.tcl,$(LANE_DIR),$(TOP_SDC),lane_windows,\
	  $(TOP_ENV) STAGE=$(LANE_STAGE) LAYOUT=$(notdir $(LANE_DIR)) OUT_DIR=$(abspath $(LANE_DIR))/reports/lane_windows)
	@cat $(LANE_DIR)/reports/lane_windows/spreads.tsv
