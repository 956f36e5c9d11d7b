# ======================================================================
# replay_engine.mk  Replay engine partition layout flow
# ======================================================================

RE_DIR    := build/replay_engine
RE_JSON   := designs/replay_engine.json
RE_SDC    := constraints/replay_engine_func.sdc
RE_SDCS   := $(RE_SDC) /opt/signoff/sdc.tcl
RE_RTL    ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
               $(RE_JSON) 2>/dev/null)
RE_LIB    := $(addprefix flow/lib/,kit.tcl stage.tcl report.tcl scan.tcl) flow/replay_engine/setup.tcl
RE_KIT    := $(PDK_ROOT)/ihp-sg13g2 $(FLOW_HOME)/platforms/ihp-sg13g2 threads=$(THREADS)
RE_STAMP   = $(call content_stamp,$(1),$(TOOL_VERSIONS) $(RE_KIT) $(2))

## synth-replay_engine       netlist of the partition (1_synth.v)
## floorplan-replay_engine   outline, pins and scan flops (2_1_floorplan)
## pdn-replay_engine         power grid (2_2_pdn)
## gplace-replay_engine      global placement and scan chains (3_1_global_place)
## place-replay_engine       detailed placement and the placed DEF (3_2_place)
## cts-replay_engine         clock tree (4_cts)
## route-replay_engine       routing (5_route)
## eco-replay_engine         timing round on the routed design (5_route_eco)
## equiv-replay_engine       placed netlist against the RTL
## early-replay_engine       early sign-off of the placed DEF
## check-replay_engine       floorplan and scan targets of the placed DEF
.PHONY: synth-replay_engine floorplan-replay_engine pdn-replay_engine gplace-replay_engine \
        place-replay_engine cts-replay_engine route-replay_engine eco-replay_engine equiv-replay_engine \
        early-replay_engine check-replay_engine script-replay_engine clean-replay_engine

synth-replay_engine:     $(RE_DIR)/1_synth.v
floorplan-replay_engine: $(RE_DIR)/2_1_floorplan.odb
pdn-replay_engine:       $(RE_DIR)/2_2_pdn.odb
gplace-replay_engine:    $(RE_DIR)/3_1_global_place.odb
place-replay_engine:     $(RE_DIR)/3_2_place.def
cts-replay_engine:       $(RE_DIR)/4_cts.odb
route-replay_engine:     $(RE_DIR)/5_route.odb
eco-replay_engine:       $(RE_DIR)/5_route_eco.odb

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
$(RE_DIR)/1_synth.inputs: FORCE
	@test -n "$(RE_RTL)" || { echo "replay_engine: no RTL list in $(RE_JSON)"; exit 1; }
	$(call RE_STAMP,$(RE_RTL) $(RE_SDCS) tools/synth.tcl,$(RE_RTL))

$(RE_DIR)/1_synth.v: $(RE_DIR)/1_synth.inputs
	$(call synth_step,replay_engine,$(RE_DIR),$(RE_SDC),$(RE_RTL))

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------
$(RE_DIR)/2_1_floorplan.inputs: $(RE_DIR)/1_synth.v FORCE
	$(call RE_STAMP,$< $(RE_SDCS) $(RE_LIB) flow/replay_engine/floorplan.tcl)

$(RE_DIR)/2_1_floorplan.odb: $(RE_DIR)/2_1_floorplan.inputs
	$(call pnr_step,flow/replay_engine/floorplan.tcl,$(RE_DIR),$(RE_SDC),2_1_floorplan)

$(RE_DIR)/2_2_pdn.inputs: $(RE_DIR)/2_1_floorplan.odb FORCE
	$(call RE_STAMP,$< $(RE_SDCS) $(RE_LIB) flow/replay_engine/pdn.tcl)

$(RE_DIR)/2_2_pdn.odb: $(RE_DIR)/2_2_pdn.inputs
	$(call pnr_step,flow/replay_engine/pdn.tcl,$(RE_DIR),$(RE_SDC),2_2_pdn)

$(RE_DIR)/3_1_global_place.inputs: $(RE_DIR)/2_2_pdn.odb FORCE
	$(call RE_STAMP,$< $(RE_SDCS) $(RE_LIB) flow/replay_engine/place.tcl,global)

$(RE_DIR)/3_1_global_place.odb: $(RE_DIR)/3_1_global_place.inputs
	$(call pnr_step,flow/replay_engine/place.tcl,$(RE_DIR),$(RE_SDC),3_1_global_place,PLACE_STEP=global)

$(RE_DIR)/3_2_place.inputs: $(RE_DIR)/3_1_global_place.odb FORCE
	$(call RE_STAMP,$< $(RE_SDCS) $(RE_LIB) flow/replay_engine/place.tcl,detail)

$(RE_DIR)/3_2_place.odb: $(RE_DIR)/3_2_place.inputs
	$(call pnr_step,flow/replay_engine/place.tcl,$(RE_DIR),$(RE_SDC),3_2_place,PLACE_STEP=detail)

$(RE_DIR)/3_2_place.def $(RE_DIR)/3_2_place.v: $(RE_DIR)/3_2_place.odb
	@test -s $@

$(RE_DIR)/4_cts.inputs: $(RE_DIR)/3_2_place.odb FORCE
	$(call RE_STAMP,$< $(RE_SDCS) $(RE_LIB) flow/replay_engine/cts.tcl)

$(RE_DIR)/4_cts.odb: $(RE_DIR)/4_cts.inputs
	$(call pnr_step,flow/replay_engine/cts.tcl,$(RE_DIR),$(RE_SDC),4_cts)

$(RE_DIR)/5_route.inputs: $(RE_DIR)/4_cts.odb FORCE
	$(call RE_STAMP,$< $(RE_SDCS) $(RE_LIB) flow/replay_engine/route.tcl)

$(RE_DIR)/5_route.odb: $(RE_DIR)/5_route.inputs
	$(call pnr_step,flow/replay_engine/route.tcl,$(RE_DIR),$(RE_SDC),5_route)

$(RE_DIR)/5_route_eco.inputs: $(RE_DIR)/5_route.odb FORCE
	$(call RE_STAMP,$< $(RE_SDCS) $(RE_LIB) flow/replay_engine/eco.tcl)

$(RE_DIR)/5_route_eco.odb: $(RE_DIR)/5_route_eco.inputs
	$(call pnr_step,flow/replay_engine/eco.tcl,$(RE_DIR),$(RE_SDC),5_route_eco)

# ----------------------------------------------------------------------
# Checks of the placed partition
# ----------------------------------------------------------------------
equiv-replay_engine: $(RE_DIR)/3_2_place.v
	$(call equiv_step,replay_engine,$(RE_RTL),$(RE_DIR)/3_2_place.v,$(RE_DIR)/stages,$(RE_DIR)/equiv,core_clk,scan_out)

early-replay_engine: $(RE_DIR)/3_2_place.def
	signoff run signoff/replay_engine.toml --early $(RE_DIR)/3_2_place.def --out build/signoff-early-replay_engine

RE_CHECK_DB ?= $(RE_DIR)/3_2_place.odb

check-replay_engine: $(RE_DIR)/3_2_place.odb
	$(call pnr_step,scripts/check_floorplan.tcl,$(RE_DIR),$(RE_SDC),check_floorplan,\
	  CHECK_DB=$(abspath $(RE_CHECK_DB)) CHECK_TARGETS=$(abspath flow/replay_engine/targets.tcl) \
	  CHECK_SETUP=$(abspath flow/replay_engine/setup.tcl))
	@grep -E '^(PASS|FAIL|check)' $(RE_DIR)/logs/check_floorplan.log

# Any layout script in the partition's setting, such as a test case
# generator: make script-replay_engine SCRIPT=file.tcl
script-replay_engine:
	$(call pnr_step,$(SCRIPT),$(RE_DIR),$(RE_SDC),$(basename $(notdir $(SCRIPT))))

clean-replay_engine:
	rm -rf $(RE_DIR)
