# ======================================================================
# replay_engine.mk  Replay engine partition layout flow
# ======================================================================

RE_DIR    := build/replay_engine
RE_JSON   := designs/replay_engine.json
RE_SDC    := constraints/replay_engine_func.sdc
RE_SDCS   := $(RE_SDC) /opt/signoff/sdc.tcl
RE_RTL    ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
               $(RE_JSON) 2>/dev/null)
RE_LIB    := $(addprefix flow/lib/,kit.tcl stage.tcl report.tcl scan.tcl port_flops.tcl spares.tcl) flow/replay_engine/setup.tcl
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
## final-replay_engine       final database, DEF and netlist (6_final)
## gds-replay_engine         GDS merged with the cell layouts (6_final.gds)
## abstract-replay_engine    LEF, Liberty of each corner and GDS for the top (abstract/)
## abstract-placed-replay_engine  the same LEF and Liberty from the placed stage (abstract_placed/)
## picture-replay_engine     layout picture of the final DEF (6_final.png)
## equiv-replay_engine       placed netlist against the RTL
## early-replay_engine       early sign-off of the placed DEF
## check-replay_engine       floorplan and scan targets of the placed DEF
.PHONY: synth-replay_engine floorplan-replay_engine pdn-replay_engine gplace-replay_engine \
        place-replay_engine cts-replay_engine route-replay_engine eco-replay_engine final-replay_engine \
        gds-replay_engine abstract-replay_engine abstract-placed-replay_engine picture-replay_engine \
        equiv-replay_engine early-replay_engine check-replay_engine script-replay_engine clean-replay_engine

synth-replay_engine:     $(RE_DIR)/1_synth.v
floorplan-replay_engine: $(RE_DIR)/2_1_floorplan.odb
pdn-replay_engine:       $(RE_DIR)/2_2_pdn.odb
gplace-replay_engine:    $(RE_DIR)/3_1_global_place.odb
place-replay_engine:     $(RE_DIR)/3_2_place.def
cts-replay_engine:       $(RE_DIR)/4_cts.odb
route-replay_engine:     $(RE_DIR)/5_route.odb
eco-replay_engine:       $(RE_DIR)/5_route_eco.odb
final-replay_engine:     $(RE_DIR)/6_final.def
gds-replay_engine:       $(RE_DIR)/6_final.gds
picture-replay_engine:   $(RE_DIR)/6_final.png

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

# The final stage takes the routed database, or the ECO round's where
# one was needed.
RE_ROUTED ?= 5_route

$(RE_DIR)/6_final.inputs: $(RE_DIR)/$(RE_ROUTED).odb FORCE
	$(call RE_STAMP,$< $(RE_SDCS) $(RE_LIB) flow/replay_engine/finish.tcl,$(RE_ROUTED))

$(RE_DIR)/6_final.odb: $(RE_DIR)/6_final.inputs
	$(call pnr_step,flow/replay_engine/finish.tcl,$(RE_DIR),$(RE_SDC),6_final,ROUTED_STAGE=$(RE_ROUTED))

$(RE_DIR)/6_final.def $(RE_DIR)/6_final.v: $(RE_DIR)/6_final.odb
	@test -s $@

# ----------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------
RE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
RE_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
RE_LEFS     := $(RE_PLATFORM)/lef/sg13g2_tech.lef $(RE_PLATFORM)/lef/sg13g2_stdcell.lef

$(RE_DIR)/6_final_gds.inputs: $(RE_DIR)/6_final.def FORCE
	$(call RE_STAMP,$< flow/lib/gds.py $(RE_CELL_GDS) $(RE_LEFS))

$(RE_DIR)/6_final.gds: $(RE_DIR)/6_final_gds.inputs
	@echo "gds        6_final"
	@klayout -zz -r flow/lib/gds.py -rd def_file=$(RE_DIR)/6_final.def -rd gds_file=$@ \
	  -rd tech_file=$(RE_PLATFORM)/sg13g2.lyt -rd lef_files="$(RE_LEFS)" -rd cell_gds="$(RE_CELL_GDS)" \
	  > $(RE_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(RE_DIR)/logs/6_gds.log; exit 1; }

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------
# Metal5 and the top metals over the partition are filled by the top,
# which routes and runs its supply straps there.
## fill-replay_engine        Activ and Metal1 to Metal4 fill in the GDS (6_fill.gds)
.PHONY: fill-replay_engine
fill-replay_engine: $(RE_DIR)/6_fill.gds

RE_FILL_LAYERS := Activ Metal1 Metal2 Metal3 Metal4

# Wires that the fill keeps a wider space from: clock nets and the
# nets on output ports.
$(RE_DIR)/6_fill_keepout.inputs: $(RE_DIR)/6_final.odb FORCE
	$(call RE_STAMP,$< flow/lib/fill_keepout.tcl)

$(RE_DIR)/6_fill_keepout.txt: $(RE_DIR)/6_fill_keepout.inputs
	$(call pnr_step,flow/lib/fill_keepout.tcl,$(RE_DIR),$(RE_SDC),6_fill_keepout,)

$(RE_DIR)/6_fill.inputs: $(RE_DIR)/6_final.gds $(RE_DIR)/6_fill_keepout.txt FORCE
	$(call RE_STAMP,$< $(RE_DIR)/6_fill_keepout.txt flow/lib/fill.py,$(RE_FILL_LAYERS))

$(RE_DIR)/6_fill.gds: $(RE_DIR)/6_fill.inputs
	@echo "fill       6_fill"
	@klayout -zz -r flow/lib/fill.py -rd input=$(RE_DIR)/6_final.gds -rd output=$@ \
	  -rd layers="$(RE_FILL_LAYERS)" -rd macros="" -rd threads=$(THREADS) \
	  -rd keepout=$(RE_DIR)/6_fill_keepout.txt > $(RE_DIR)/logs/6_fill.log 2>&1 || { tail -20 $(RE_DIR)/logs/6_fill.log; exit 1; }

$(RE_DIR)/6_final.png: $(RE_DIR)/6_final.def flow/lib/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=900 \
	  openroad -no_init -exit flow/lib/picture.tcl > $(RE_DIR)/logs/6_picture.log 2>&1 \
	  || { tail -20 $(RE_DIR)/logs/6_picture.log; exit 1; }

# ----------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------
# Each Liberty view is written in a session of its own, from the
# constraints without their set_driving_cell lines. The top's make reads
# abstract/, or abstract_placed/ to start before the partition is routed.
RE_VIEWS    := .lef _slow_1p08V_125C.lib _typ_1p20V_25C.lib _fast_1p32V_m40C.lib
RE_VIEW_SDC := $(RE_DIR)/views.sdc

$(RE_VIEW_SDC): $(RE_SDC)
	@mkdir -p $(dir $@)
	@grep -v '^ *set_driving_cell' $< > $@

# $(call re_views,FOLDER,STAGE)
define re_views
$(RE_DIR)/$(1)/views.inputs: $(RE_DIR)/$(2).odb $(RE_VIEW_SDC) FORCE
	$$(call RE_STAMP,$$< $(RE_VIEW_SDC) /opt/signoff/sdc.tcl $(RE_LIB) flow/replay_engine/abstract.tcl,$(2))

$(RE_DIR)/$(1)/replay_engine.lef: $(RE_DIR)/$(1)/views.inputs
	$$(call pnr_step,flow/replay_engine/abstract.tcl,$(RE_DIR),$(RE_VIEW_SDC),$(1)_lef,\
	  ABSTRACT_STAGE=$(2) ABSTRACT_VIEW=lef ABSTRACT_DIR=$$(abspath $(RE_DIR)/$(1)))

$(RE_DIR)/$(1)/replay_engine_%.lib: $(RE_DIR)/$(1)/views.inputs
	$$(call pnr_step,flow/replay_engine/abstract.tcl,$(RE_DIR),$(RE_VIEW_SDC),$(1)_$$(firstword $$(subst _, ,$$*)),\
	  ABSTRACT_STAGE=$(2) ABSTRACT_VIEW=$$(firstword $$(subst _, ,$$*)) ABSTRACT_DIR=$$(abspath $(RE_DIR)/$(1)))
endef

$(eval $(call re_views,abstract,6_final))
$(eval $(call re_views,abstract_placed,3_2_place))

# The top merges the filled GDS, the one that the partition's sign-off read.
$(RE_DIR)/abstract/replay_engine.gds: $(RE_DIR)/6_fill.gds
	@cp $< $@

abstract-replay_engine: $(addprefix $(RE_DIR)/abstract/replay_engine,$(RE_VIEWS) .gds)
abstract-placed-replay_engine: $(addprefix $(RE_DIR)/abstract_placed/replay_engine,$(RE_VIEWS))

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
