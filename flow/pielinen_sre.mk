# ======================================================================
# pielinen_sre.mk  Top-level synthesis, layout and early sign-off
# ======================================================================

TOP_DIR      := build/pielinen_sre
TOP_JSON     := designs/pielinen_sre.json
TOP_SDC      := constraints/pielinen_sre_func.sdc
TOP_MODES    := $(TOP_SDC) constraints/pielinen_sre_shift.sdc constraints/pielinen_sre_capture.sdc
TOP_RTL      ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                  $(TOP_JSON) 2>/dev/null)
TOP_LIB      := $(sort $(wildcard flow/lib/*.tcl)) flow/pielinen_sre/setup.tcl
TOP_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Views of the placed partition, one Liberty file per corner.
ENGINE_VIEWS ?= build/replay_engine/abstract
ENGINE_FILES := $(addprefix $(ENGINE_VIEWS)/replay_engine,.lef _slow_1p08V_125C.lib _typ_1p20V_25C.lib \
                  _fast_1p32V_m40C.lib)

TOP_KIT      := $(PDK_ROOT)/ihp-sg13g2 $(FLOW_HOME)/platforms/ihp-sg13g2 threads=$(THREADS)
TOP_ENV      := ENGINE_VIEWS=$(abspath $(ENGINE_VIEWS))
TOP_STAMP     = $(call content_stamp,$(1),$(TOOL_VERSIONS) $(TOP_KIT) $(2))

## synth-pielinen_sre        netlist of the top, engines as instances (1_synth.v)
## floorplan-pielinen_sre    bands, macros, pins, port flops, scan flops (2_1_floorplan)
## pdn-pielinen_sre          power grid (2_2_pdn)
## gplace-pielinen_sre       global placement and scan chains (3_1_global_place)
## place-pielinen_sre        detailed placement and the placed DEF (3_2_place)
## early-pielinen_sre        early sign-off of the placed DEF
## check-pielinen_sre        floorplan and scan targets of the placed DEF
.PHONY: synth-pielinen_sre floorplan-pielinen_sre pdn-pielinen_sre gplace-pielinen_sre \
        place-pielinen_sre early-pielinen_sre check-pielinen_sre clean-pielinen_sre

synth-pielinen_sre:     $(TOP_DIR)/1_synth.v
floorplan-pielinen_sre: $(TOP_DIR)/2_1_floorplan.odb
pdn-pielinen_sre:       $(TOP_DIR)/2_2_pdn.odb
gplace-pielinen_sre:    $(TOP_DIR)/3_1_global_place.odb
place-pielinen_sre:     $(TOP_DIR)/3_2_place.def

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# The engines stay instances, timed by their Liberty view.
$(TOP_DIR)/1_synth.inputs: FORCE
	@test -n "$(TOP_RTL)" || { echo "pielinen_sre: no RTL list in $(TOP_JSON)"; exit 1; }
	$(call TOP_STAMP,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(ENGINE_FILES),$(TOP_RTL))

$(TOP_DIR)/1_synth.v: export SYNTH_MACRO_LIBS := $(TOP_SRAM_LIB) $(abspath $(word 2,$(ENGINE_FILES)))
$(TOP_DIR)/1_synth.v: export SYNTH_BLACKBOXES := replay_engine
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.inputs
	$(call synth_step,pielinen_sre,$(TOP_DIR),$(TOP_SDC),$(TOP_RTL))

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------
$(TOP_DIR)/2_1_floorplan.inputs: $(TOP_DIR)/1_synth.v FORCE
	$(call TOP_STAMP,$< $(TOP_SDC) $(TOP_LIB) $(ENGINE_FILES) flow/pielinen_sre/floorplan.tcl)

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/2_1_floorplan.inputs
	$(call pnr_step,flow/pielinen_sre/floorplan.tcl,$(TOP_DIR),$(TOP_SDC),2_1_floorplan,$(TOP_ENV))

$(TOP_DIR)/2_2_pdn.inputs: $(TOP_DIR)/2_1_floorplan.odb FORCE
	$(call TOP_STAMP,$< $(TOP_SDC) $(TOP_LIB) flow/pielinen_sre/pdn.tcl)

$(TOP_DIR)/2_2_pdn.odb: $(TOP_DIR)/2_2_pdn.inputs
	$(call pnr_step,flow/pielinen_sre/pdn.tcl,$(TOP_DIR),$(TOP_SDC),2_2_pdn,$(TOP_ENV))

$(TOP_DIR)/3_1_global_place.inputs: $(TOP_DIR)/2_2_pdn.odb FORCE
	$(call TOP_STAMP,$< $(TOP_SDC) $(TOP_LIB) flow/pielinen_sre/place.tcl,global)

$(TOP_DIR)/3_1_global_place.odb: $(TOP_DIR)/3_1_global_place.inputs
	$(call pnr_step,flow/pielinen_sre/place.tcl,$(TOP_DIR),$(TOP_SDC),3_1_global_place,$(TOP_ENV) PLACE_STEP=global)

$(TOP_DIR)/3_2_place.inputs: $(TOP_DIR)/3_1_global_place.odb FORCE
	$(call TOP_STAMP,$< $(TOP_SDC) $(TOP_LIB) flow/pielinen_sre/place.tcl,detail)

$(TOP_DIR)/3_2_place.odb: $(TOP_DIR)/3_2_place.inputs
	$(call pnr_step,flow/pielinen_sre/place.tcl,$(TOP_DIR),$(TOP_SDC),3_2_place,$(TOP_ENV) PLACE_STEP=detail)

$(TOP_DIR)/3_2_place.def $(TOP_DIR)/3_2_place.v: $(TOP_DIR)/3_2_place.odb
	@test -s $@

# ----------------------------------------------------------------------
# Checks of the placed top
# ----------------------------------------------------------------------
# Every mode's constraints against the placed layout.
early-pielinen_sre: $(TOP_DIR)/3_2_place.def $(TOP_MODES)
	signoff run signoff/pielinen_sre.toml --early $(TOP_DIR)/3_2_place.def \
	  -D engine_views=$(ENGINE_VIEWS) --out build/signoff-early-pielinen_sre

check-pielinen_sre: $(TOP_DIR)/3_2_place.odb
	$(call pnr_step,scripts/check_floorplan_top.tcl,$(TOP_DIR),$(TOP_SDC),check_floorplan,\
	  CHECK_DB=$(abspath $(TOP_DIR))/3_2_place.odb CHECK_SETUP=$(abspath flow/pielinen_sre/setup.tcl) $(TOP_ENV))
	@grep -E '^(PASS|FAIL|check)' $(TOP_DIR)/logs/check_floorplan.log

clean-pielinen_sre:
	rm -rf $(TOP_DIR)
