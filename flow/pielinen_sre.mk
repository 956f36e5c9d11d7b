# ======================================================================
# pielinen_sre.mk  Top-level synthesis, layout, GDS and views
# ======================================================================

TOP_DIR      := build/pielinen_sre
TOP_JSON     := designs/pielinen_sre.json
TOP_SDC      := constraints/pielinen_sre_func.sdc
TOP_MODES    := $(TOP_SDC) constraints/pielinen_sre_shift.sdc constraints/pielinen_sre_capture.sdc
TOP_RTL      ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                  $(TOP_JSON) 2>/dev/null)
TOP_LIB      := $(sort $(wildcard flow/lib/*.tcl)) flow/pielinen_sre/setup.tcl
TOP_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Views of the partition, one Liberty file per corner: those of the
# placed partition while it is routed (ENGINE_VIEWS=placed), then the
# routed ones. The partition's own target writes them.
ENGINE_VIEWS        ?= routed
ENGINE_DIR_placed   := build/replay_engine/abstract_placed
ENGINE_DIR_routed   := build/replay_engine/abstract
ENGINE_TARGET_placed := abstract-placed-replay_engine
ENGINE_TARGET_routed := abstract-replay_engine
ENGINE_DIR          ?= $(ENGINE_DIR_$(ENGINE_VIEWS))
ENGINE_TARGET       ?= $(ENGINE_TARGET_$(ENGINE_VIEWS))
ENGINE_FILES        := $(addprefix $(ENGINE_DIR)/replay_engine,.lef _slow_1p08V_125C.lib _typ_1p20V_25C.lib \
                         _fast_1p32V_m40C.lib)

TOP_KIT      := $(PDK_ROOT)/ihp-sg13g2 $(FLOW_HOME)/platforms/ihp-sg13g2 threads=$(THREADS)
TOP_ENV      := ENGINE_DIR=$(abspath $(ENGINE_DIR))
TOP_STAMP     = $(call content_stamp,$(1),$(TOOL_VERSIONS) $(TOP_KIT) $(2))
TOP_VIEWS    := $(addprefix $(TOP_DIR)/views/pielinen_sre,.lef _slow_1p08V_125C.lib _typ_1p20V_25C.lib \
                  _fast_1p32V_m40C.lib)

## synth-pielinen_sre        netlist of the top, engines as instances (1_synth.v)
## floorplan-pielinen_sre    bands, macros, pins, port flops, scan flops (2_1_floorplan)
## pdn-pielinen_sre          power grid (2_2_pdn)
## gplace-pielinen_sre       global placement and scan chains (3_1_global_place)
## place-pielinen_sre        detailed placement and the placed DEF (3_2_place)
## cts-pielinen_sre          clock trees, taps, repair in every mode (4_cts)
## grt-pielinen_sre          partition pin diodes, global route, repair (5_1_grt)
## route-pielinen_sre        detailed route and fill (5_2_route)
## eco-pielinen_sre          timing round on the routed top (5_3_eco)
## final-pielinen_sre        final database, DEF and netlist (6_final)
## gds-pielinen_sre          GDS merged with the cells, banks and partitions
## views-pielinen_sre        abstract LEF and Liberty of each corner (views/)
## picture-pielinen_sre      picture of the final layout
## pielinen_sre              GDS and views of the top
## early-pielinen_sre        early sign-off of the placed DEF
## check-pielinen_sre        floorplan and scan targets of the placed DEF
.PHONY: synth-pielinen_sre floorplan-pielinen_sre pdn-pielinen_sre gplace-pielinen_sre \
        place-pielinen_sre cts-pielinen_sre \
        grt-pielinen_sre route-pielinen_sre eco-pielinen_sre final-pielinen_sre gds-pielinen_sre \
        views-pielinen_sre picture-pielinen_sre pielinen_sre early-pielinen_sre check-pielinen_sre clean-pielinen_sre

synth-pielinen_sre:     $(TOP_DIR)/1_synth.v
floorplan-pielinen_sre: $(TOP_DIR)/2_1_floorplan.odb
pdn-pielinen_sre:       $(TOP_DIR)/2_2_pdn.odb
gplace-pielinen_sre:    $(TOP_DIR)/3_1_global_place.odb
place-pielinen_sre:     $(TOP_DIR)/3_2_place.def
cts-pielinen_sre:       $(TOP_DIR)/4_cts.odb
grt-pielinen_sre:       $(TOP_DIR)/5_1_grt.odb
route-pielinen_sre:     $(TOP_DIR)/5_2_route.odb
eco-pielinen_sre:       $(TOP_DIR)/5_3_eco.odb
final-pielinen_sre:     $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v
gds-pielinen_sre:       $(TOP_DIR)/6_final.gds
views-pielinen_sre:     $(TOP_VIEWS)
picture-pielinen_sre:   $(TOP_DIR)/6_final.png
pielinen_sre:           gds-pielinen_sre fill-pielinen_sre views-pielinen_sre

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# The engines stay instances, timed by their Liberty view.
$(TOP_DIR)/1_synth.inputs: $(ENGINE_TARGET) FORCE
	@test -n "$(TOP_RTL)" || { echo "pielinen_sre: no RTL list in $(TOP_JSON)"; exit 1; }
	$(call TOP_STAMP,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(ENGINE_FILES),$(TOP_RTL))

$(TOP_DIR)/1_synth.v: private export SYNTH_MACRO_LIBS := $(TOP_SRAM_LIB) $(abspath $(word 2,$(ENGINE_FILES)))
$(TOP_DIR)/1_synth.v: private export SYNTH_BLACKBOXES := replay_engine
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

$(TOP_DIR)/4_cts.inputs: $(TOP_DIR)/3_2_place.odb FORCE
	$(call TOP_STAMP,$< $(TOP_MODES) $(TOP_LIB) flow/pielinen_sre/cts.tcl)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.inputs
	$(call pnr_step,flow/pielinen_sre/cts.tcl,$(TOP_DIR),$(TOP_SDC),4_cts,$(TOP_ENV))

$(TOP_DIR)/5_1_grt.inputs: $(TOP_DIR)/4_cts.odb FORCE
	$(call TOP_STAMP,$< $(TOP_MODES) $(TOP_LIB) flow/pielinen_sre/route.tcl,global)

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/5_1_grt.inputs
	$(call pnr_step,flow/pielinen_sre/route.tcl,$(TOP_DIR),$(TOP_SDC),5_1_grt,$(TOP_ENV) ROUTE_STEP=global)

$(TOP_DIR)/5_2_route.inputs: $(TOP_DIR)/5_1_grt.odb FORCE
	$(call TOP_STAMP,$< $(TOP_MODES) $(TOP_LIB) flow/pielinen_sre/route.tcl,detail)

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_2_route.inputs
	$(call pnr_step,flow/pielinen_sre/route.tcl,$(TOP_DIR),$(TOP_SDC),5_2_route,$(TOP_ENV) ROUTE_STEP=detail)

$(TOP_DIR)/5_3_eco.inputs: $(TOP_DIR)/5_2_route.odb FORCE
	$(call TOP_STAMP,$< $(TOP_MODES) $(TOP_LIB) flow/pielinen_sre/eco.tcl)

$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/5_3_eco.inputs
	$(call pnr_step,flow/pielinen_sre/eco.tcl,$(TOP_DIR),$(TOP_SDC),5_3_eco,$(TOP_ENV))

# ----------------------------------------------------------------------
# Final layout, GDS and views
# ----------------------------------------------------------------------
# The last routed stage: the ECO round, or the route where it is left out.
TOP_ROUTED ?= 5_3_eco

$(TOP_DIR)/6_final.inputs: $(TOP_DIR)/$(TOP_ROUTED).odb FORCE
	$(call TOP_STAMP,$< $(TOP_MODES) $(TOP_LIB) flow/pielinen_sre/finish.tcl,$(TOP_ROUTED))

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.inputs
	$(call pnr_step,flow/pielinen_sre/finish.tcl,$(TOP_DIR),$(TOP_SDC),6_final,$(TOP_ENV) ROUTED_STAGE=$(TOP_ROUTED))

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v: $(TOP_DIR)/6_final.odb
	@test -s $@

TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_LEFS     := $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                $(abspath $(firstword $(ENGINE_FILES)))
TOP_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
                $(abspath build/replay_engine/6_fill.gds)

$(TOP_DIR)/6_final_gds.inputs: $(TOP_DIR)/6_final.def FORCE
	$(call TOP_STAMP,$< flow/lib/gds.py $(TOP_CELL_GDS) $(TOP_LEFS))

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final_gds.inputs
	@echo "gds        6_final"
	@klayout -zz -r flow/lib/gds.py -rd def_file=$(TOP_DIR)/6_final.def -rd gds_file=$@ \
	  -rd tech_file=$(TOP_PLATFORM)/sg13g2.lyt -rd lef_files="$(TOP_LEFS)" -rd cell_gds="$(TOP_CELL_GDS)" \
	  > $(TOP_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/6_gds.log; exit 1; }

# Fill of the top cell: Metal1 to Metal4 outside the partitions and
# banks, Metal5 and the top metals everywhere, Activ outside every cell.
## fill-pielinen_sre         Activ and metal fill in the GDS (6_fill.gds)
.PHONY: fill-pielinen_sre
fill-pielinen_sre: $(TOP_DIR)/6_fill.gds

TOP_FILL_LAYERS := Activ Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
TOP_FILL_MACROS := replay_engine RM_IHPSG13_1P_512x64_c2_bm_bist

# Wires that the fill keeps a wider space from: clock nets and the
# nets on output ports.
$(TOP_DIR)/6_fill_keepout.inputs: $(TOP_DIR)/6_final.odb FORCE
	$(call TOP_STAMP,$< flow/lib/fill_keepout.tcl)

$(TOP_DIR)/6_fill_keepout.txt: $(TOP_DIR)/6_fill_keepout.inputs
	$(call pnr_step,flow/lib/fill_keepout.tcl,$(TOP_DIR),$(TOP_SDC),6_fill_keepout,)

$(TOP_DIR)/6_fill.inputs: $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_fill_keepout.txt FORCE
	$(call TOP_STAMP,$< $(TOP_DIR)/6_fill_keepout.txt flow/lib/fill.py,$(TOP_FILL_LAYERS) $(TOP_FILL_MACROS))

$(TOP_DIR)/6_fill.gds: $(TOP_DIR)/6_fill.inputs
	@echo "fill       6_fill"
	@klayout -zz -r flow/lib/fill.py -rd input=$(TOP_DIR)/6_final.gds -rd output=$@ \
	  -rd layers="$(TOP_FILL_LAYERS)" -rd macros="$(TOP_FILL_MACROS)" -rd threads=$(THREADS) \
	  -rd keepout=$(TOP_DIR)/6_fill_keepout.txt > $(TOP_DIR)/logs/6_fill.log 2>&1 || { tail -20 $(TOP_DIR)/logs/6_fill.log; exit 1; }

# The README shows the picture, so it is kept to 64 colours.
$(TOP_DIR)/6_final.png: $(TOP_DIR)/6_final.def flow/pielinen_sre/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=1000 \
	  PICTURE_LEFS="$(wordlist 3,4,$(TOP_LEFS))" \
	  openroad -no_init -exit flow/pielinen_sre/picture.tcl > $(TOP_DIR)/logs/6_picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/6_picture.log; exit 1; }
	@convert $@ -colors 64 PNG8:$@

# Hand-off views, each Liberty file in a session of its own and from
# the constraints without their set_driving_cell lines.
TOP_VIEW_SDC := $(TOP_DIR)/views.sdc

$(TOP_VIEW_SDC): $(TOP_SDC)
	@mkdir -p $(dir $@)
	@grep -v '^ *set_driving_cell' $< > $@

$(TOP_DIR)/views/pielinen_sre.lef: $(TOP_DIR)/6_final.odb
	$(call pnr_step,flow/pielinen_sre/views.tcl,$(TOP_DIR),$(TOP_VIEW_SDC),views_lef,$(TOP_ENV) VIEW=lef)

$(TOP_DIR)/views/pielinen_sre_%.lib: $(TOP_DIR)/6_final.odb $(TOP_VIEW_SDC)
	$(call pnr_step,flow/pielinen_sre/views.tcl,$(TOP_DIR),$(TOP_VIEW_SDC),views_$(firstword $(subst _, ,$*)),\
	  $(TOP_ENV) VIEW=$(firstword $(subst _, ,$*)))


# ----------------------------------------------------------------------
# Checks of the placed top
# ----------------------------------------------------------------------
# Every mode's constraints against the placed layout.
early-pielinen_sre: $(TOP_DIR)/3_2_place.def $(TOP_MODES)
	signoff run signoff/pielinen_sre.toml --early $(TOP_DIR)/3_2_place.def \
	  -D engine_views=$(ENGINE_DIR) --out build/signoff-early-pielinen_sre

TOP_CHECK_DB ?= $(TOP_DIR)/3_2_place.odb

check-pielinen_sre: $(TOP_CHECK_DB)
	$(call pnr_step,scripts/check_floorplan_top.tcl,$(dir $(TOP_CHECK_DB)),$(TOP_SDC),check_floorplan,\
	  CHECK_DB=$(abspath $(TOP_CHECK_DB)) CHECK_SETUP=$(abspath flow/pielinen_sre/setup.tcl) $(TOP_ENV))
	@grep -E '^(PASS|FAIL|check)' $(dir $(TOP_CHECK_DB))logs/check_floorplan.log

clean-pielinen_sre:
	rm -rf $(TOP_DIR)
