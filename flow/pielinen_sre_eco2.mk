# ======================================================================
# pielinen_sre_eco2.mk  ECO 2: patched sources and the metal-only stage
# ======================================================================

ECO2_DIR      := build/eco2
ECO2_SRC      := $(ECO2_DIR)/src
ECO2_JSON     := designs/pielinen_sre_eco2.json
ECO2_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO2_SCRIPT   := eco/metal.eco
ECO2_SOURCES  := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv) $(shell find tests/cases -type f 2>/dev/null))
ECO2_CASES    ?= abort
ECO2_RTL      ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                   $(ECO2_JSON) 2>/dev/null)
ECO2_START    := $(TOP_DIR)/6_final
ECO2_STAMP     = $(call content_stamp,$(1),$(TOOL_VERSIONS) $(TOP_KIT) $(2))
ECO2_CELL_LEF := $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef
ECO2_ENV      := $(TOP_ENV) ECO_REPORTS_DIR=$(abspath $(ECO2_DIR))/reports

## eco2                      ECO 2 on the release 2.0 top: patched sources, synthesis, metal-only stage, GDS, fill, views
## eco2-src                  sources with eco/*.patch applied, and the cases that the change touches
## eco2-synth                the top resynthesized from the patched sources
## eco2-stage                the metal-only stage: patched DEF, database and netlist
.PHONY: eco2 eco2-src eco2-synth eco2-stage eco2-gds eco2-fill eco2-views eco2-masks eco2-picture clean-eco2

eco2:         $(ECO2_DIR)/1_synth.v $(ECO2_DIR)/6_fill.gds eco2-views eco2-masks eco2-picture
eco2-src:     $(ECO2_SRC)/.applied
eco2-synth:   $(ECO2_DIR)/1_synth.v
eco2-stage:   $(ECO2_DIR)/6_final.def
eco2-gds:     $(ECO2_DIR)/6_final.gds
eco2-fill:    $(ECO2_DIR)/6_fill.gds
eco2-views:   $(addprefix $(ECO2_DIR)/views/pielinen_sre,.lef _slow_1p08V_125C.lib _typ_1p20V_25C.lib _fast_1p32V_m40C.lib)
eco2-masks:   $(ECO2_DIR)/reports/eco2_masks.txt
eco2-picture: $(ECO2_DIR)/6_final.png

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------
# The release's sources are copied and patched in name order. The cases
# of the runs that the change touches are written by the patched model.
$(ECO2_DIR)/src.inputs: FORCE
	$(call content_stamp,$(ECO2_SOURCES) $(ECO2_PATCHES),$(ECO2_CASES))

$(ECO2_SRC)/.applied: $(ECO2_DIR)/src.inputs
	@echo "patch      $(ECO2_PATCHES)"
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/tests
	@cp -r rtl model tb $(ECO2_SRC)/ && cp -r tests/cases $(ECO2_SRC)/tests/
	@for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO2_SRC) && python3 model/gen_cases.py $(ECO2_CASES) > cases.log 2>&1 || { tail -20 cases.log; exit 1; }
	@touch $@

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
$(ECO2_DIR)/1_synth.inputs: $(ECO2_SRC)/.applied $(ENGINE_TARGET) FORCE
	@test -n "$(ECO2_RTL)" || { echo "eco2: no RTL list in $(ECO2_JSON)"; exit 1; }
	$(call ECO2_STAMP,$(ECO2_RTL) $(TOP_SDC) tools/synth.tcl $(ENGINE_FILES),$(ECO2_RTL))

$(ECO2_DIR)/1_synth.v: private export SYNTH_MACRO_LIBS := $(TOP_SRAM_LIB) $(abspath $(word 2,$(ENGINE_FILES)))
$(ECO2_DIR)/1_synth.v: private export SYNTH_BLACKBOXES := replay_engine
$(ECO2_DIR)/1_synth.v: $(ECO2_DIR)/1_synth.inputs
	$(call synth_step,pielinen_sre,$(ECO2_DIR),$(TOP_SDC),$(ECO2_RTL))

# ----------------------------------------------------------------------
# Metal-only stage
# ----------------------------------------------------------------------
# The patch script is applied to T23's DEF, the new nets and branches
# are routed with every other wire held, and their routes are spliced
# into T23's DEF. The final step of the base flow then writes the
# database, netlist, parasitics and reports from the patched DEF.
$(ECO2_DIR)/route.inputs: $(ECO2_START).def FORCE
	$(call ECO2_STAMP,$< $(ECO2_SCRIPT) scripts/eco_def.py $(ECO2_CELL_LEF))

$(ECO2_DIR)/route.def: $(ECO2_DIR)/route.inputs
	@mkdir -p $(ECO2_DIR)/reports
	@echo "eco        $(ECO2_SCRIPT) on $(ECO2_START).def"
	@python3 scripts/eco_def.py prepare --start $(ECO2_START).def --lef $(ECO2_CELL_LEF) --patch $(ECO2_SCRIPT) \
	  --route-def $@ --changes $(ECO2_DIR)/changes.json --route-nets $(ECO2_DIR)/route_nets.txt \
	  > $(ECO2_DIR)/reports/eco2_prepare.txt || { cat $(ECO2_DIR)/reports/eco2_prepare.txt; exit 1; }
	@cat $(ECO2_DIR)/reports/eco2_prepare.txt

$(ECO2_DIR)/routed.inputs: $(ECO2_DIR)/route.def FORCE
	$(call ECO2_STAMP,$< $(ECO2_DIR)/route_nets.txt flow/eco2/route.tcl)

# One pass a group: the new nets first, then the branches in batches.
# Each pass holds the routes of the earlier ones.
$(ECO2_DIR)/routed.def: $(ECO2_DIR)/routed.inputs
	@cp $(ECO2_DIR)/route.def $(ECO2_DIR)/routed_state.def
	@for group in $$(awk '{print $$1}' $(ECO2_DIR)/route_nets.txt | sort -nu); do \
	  $(MAKE) --no-print-directory eco2-route-pass ECO2_PASS=$$group || exit 1; \
	  python3 scripts/eco_def.py absorb --changes $(ECO2_DIR)/changes.json --state $(ECO2_DIR)/routed_state.def \
	    --routed $(ECO2_DIR)/routed_$$group.def --out $(ECO2_DIR)/routed_state.def \
	    --nets $$(awk -v g=$$group '$$1 == g {print $$2}' $(ECO2_DIR)/route_nets.txt) || exit 1; \
	done
	@mv $(ECO2_DIR)/routed_state.def $@

.PHONY: eco2-route-pass
eco2-route-pass:
	$(call pnr_step,flow/eco2/route.tcl,$(ECO2_DIR),$(TOP_SDC),eco2_route_$(ECO2_PASS),$(ECO2_ENV) \
	  ECO_ROUTE_DEF=$(abspath $(ECO2_DIR)/routed_state.def) ECO_ROUTE_NETS=$(abspath $(ECO2_DIR)/route_nets.txt) \
	  ECO_ROUTE_GROUP=$(ECO2_PASS) ECO_ROUTED_DEF=$(abspath $(ECO2_DIR)/routed_$(ECO2_PASS).def))

$(ECO2_DIR)/6_eco.def: $(ECO2_DIR)/routed.def
	@python3 scripts/eco_def.py splice --changes $(ECO2_DIR)/changes.json --routed $< --lef $(ECO2_CELL_LEF) \
	  --out $@ --nets $(ECO2_DIR)/reports/eco2_nets.txt > $(ECO2_DIR)/reports/eco2_splice.txt \
	  || { cat $(ECO2_DIR)/reports/eco2_splice.txt; exit 1; }
	@cat $(ECO2_DIR)/reports/eco2_splice.txt

$(ECO2_DIR)/6_eco.odb: $(ECO2_DIR)/6_eco.def
	$(call pnr_step,flow/eco2/load.tcl,$(ECO2_DIR),$(TOP_SDC),eco2_load,$(ECO2_ENV) ECO_DEF=$(abspath $<))

$(ECO2_DIR)/6_final.inputs: $(ECO2_DIR)/6_eco.odb FORCE
	$(call ECO2_STAMP,$< $(TOP_MODES) $(TOP_LIB) flow/pielinen_sre/finish.tcl)

$(ECO2_DIR)/6_final.odb: $(ECO2_DIR)/6_final.inputs
	$(call pnr_step,flow/pielinen_sre/finish.tcl,$(ECO2_DIR),$(TOP_SDC),6_final,$(TOP_ENV) ROUTED_STAGE=6_eco)

$(ECO2_DIR)/6_final.def $(ECO2_DIR)/6_final.v: $(ECO2_DIR)/6_final.odb
	@test -s $@

# ----------------------------------------------------------------------
# GDS, fill and the changed masks
# ----------------------------------------------------------------------
# Fill is made again on the changed metal layers alone. Activ and the
# held layers keep T23's fill, shape for shape.
ECO2_FILL_LAYERS := Metal1 Metal2 Metal3

$(ECO2_DIR)/6_final_gds.inputs: $(ECO2_DIR)/6_final.def FORCE
	$(call ECO2_STAMP,$< flow/lib/gds.py $(TOP_CELL_GDS) $(TOP_LEFS))

$(ECO2_DIR)/6_final.gds: $(ECO2_DIR)/6_final_gds.inputs
	@echo "gds        eco2 6_final"
	@klayout -zz -r flow/lib/gds.py -rd def_file=$(ECO2_DIR)/6_final.def -rd gds_file=$@ \
	  -rd tech_file=$(TOP_PLATFORM)/sg13g2.lyt -rd lef_files="$(TOP_LEFS)" -rd cell_gds="$(TOP_CELL_GDS)" \
	  > $(ECO2_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/6_gds.log; exit 1; }

$(ECO2_DIR)/6_fill_keepout.inputs: $(ECO2_DIR)/6_final.odb FORCE
	$(call ECO2_STAMP,$< flow/lib/fill_keepout.tcl)

$(ECO2_DIR)/6_fill_keepout.txt: $(ECO2_DIR)/6_fill_keepout.inputs
	$(call pnr_step,flow/lib/fill_keepout.tcl,$(ECO2_DIR),$(TOP_SDC),6_fill_keepout,)

$(ECO2_DIR)/6_fill.inputs: $(ECO2_DIR)/6_final.gds $(ECO2_DIR)/6_fill_keepout.txt $(TOP_DIR)/6_fill.gds FORCE
	$(call ECO2_STAMP,$(filter-out FORCE,$^) flow/lib/fill.py flow/eco2/fill_held.py,$(ECO2_FILL_LAYERS) $(TOP_FILL_MACROS))

$(ECO2_DIR)/6_fill.gds: $(ECO2_DIR)/6_fill.inputs
	@echo "fill       eco2 6_fill ($(ECO2_FILL_LAYERS))"
	@klayout -zz -r flow/lib/fill.py -rd input=$(ECO2_DIR)/6_final.gds -rd output=$(ECO2_DIR)/6_fill_changed.gds \
	  -rd layers="$(ECO2_FILL_LAYERS)" -rd macros="$(TOP_FILL_MACROS)" -rd threads=$(THREADS) \
	  -rd keepout=$(ECO2_DIR)/6_fill_keepout.txt > $(ECO2_DIR)/logs/6_fill.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/logs/6_fill.log; exit 1; }
	@klayout -zz -r flow/eco2/fill_held.py -rd input=$(ECO2_DIR)/6_fill_changed.gds -rd base=$(TOP_DIR)/6_fill.gds \
	  -rd output=$@ -rd changed="$(ECO2_FILL_LAYERS)" >> $(ECO2_DIR)/logs/6_fill.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/logs/6_fill.log; exit 1; }

# Masks that differ between release 2.0's and 2.1's filled GDS
$(ECO2_DIR)/reports/eco2_masks.txt: $(ECO2_DIR)/6_fill.gds $(TOP_DIR)/6_fill.gds scripts/gds_layers.py
	@echo "masks      $(TOP_DIR)/6_fill.gds against $(ECO2_DIR)/6_fill.gds"
	@$(PYTHON_EXE) scripts/gds_layers.py --base $(TOP_DIR)/6_fill.gds --new $(ECO2_DIR)/6_fill.gds \
	  --names $(TOP_PLATFORM)/sg13g2.lyp --out $@

# ----------------------------------------------------------------------
# Views and picture
# ----------------------------------------------------------------------
$(ECO2_DIR)/views/pielinen_sre.lef: $(ECO2_DIR)/6_final.odb
	$(call pnr_step,flow/pielinen_sre/views.tcl,$(ECO2_DIR),$(TOP_VIEW_SDC),views_lef,$(TOP_ENV) VIEW=lef)

$(ECO2_DIR)/views/pielinen_sre_%.lib: $(ECO2_DIR)/6_final.odb $(TOP_VIEW_SDC)
	$(call pnr_step,flow/pielinen_sre/views.tcl,$(ECO2_DIR),$(TOP_VIEW_SDC),views_$(firstword $(subst _, ,$*)),\
	  $(TOP_ENV) VIEW=$(firstword $(subst _, ,$*)))

# The picture marks the spare cells that the patch uses.
$(ECO2_DIR)/6_final.png: $(ECO2_DIR)/6_final.def flow/eco2/picture.tcl $(ECO2_DIR)/route.def
	@python3 -c 'import json, sys; c = json.load(open(sys.argv[1])); \
	  print("\n".join(sorted({j[1] for j in c["joins"] if j[1].startswith("spare_")})))' \
	  $(ECO2_DIR)/changes.json > $(ECO2_DIR)/reports/eco2_spares.txt
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=1000 \
	  PICTURE_LEFS="$(wordlist 3,4,$(TOP_LEFS))" PICTURE_CELLS=$(ECO2_DIR)/reports/eco2_spares.txt \
	  openroad -no_init -exit flow/eco2/picture.tcl > $(ECO2_DIR)/logs/6_picture.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/logs/6_picture.log; exit 1; }
	@convert $@ -colors 64 PNG8:$@

# ----------------------------------------------------------------------
# Changed paths
# ----------------------------------------------------------------------
# Slack through the points that the change touches, from the sign-off
# runs of the base top and of the ECO level, at both corners.
## eco2-paths                slack of the changed paths, base top against ECO level (sign-off parasitics)
ECO2_PATHS_BASE ?= build/signoff/pielinen_sre
ECO2_PATHS_ECO  ?= build/signoff/pielinen_sre_eco2
ECO2_PATHS_DIR  := $(ECO2_DIR)/paths

.PHONY: eco2-paths
eco2-paths:
	$(call pnr_step,scripts/eco_paths.tcl,$(ECO2_PATHS_DIR),$(TOP_SDC),paths_base_slow,$(TOP_ENV) PATHS_CORNER=slow \
	  PATHS_SIGNOFF=$(abspath $(ECO2_PATHS_BASE)) PATHS_OUT=$(abspath $(ECO2_PATHS_DIR))/base_slow.tsv)
	$(call pnr_step,scripts/eco_paths.tcl,$(ECO2_PATHS_DIR),$(TOP_SDC),paths_base_fast,$(TOP_ENV) PATHS_CORNER=fast \
	  PATHS_SIGNOFF=$(abspath $(ECO2_PATHS_BASE)) PATHS_OUT=$(abspath $(ECO2_PATHS_DIR))/base_fast.tsv)
	$(call pnr_step,scripts/eco_paths.tcl,$(ECO2_PATHS_DIR),$(TOP_SDC),paths_eco_slow,$(TOP_ENV) PATHS_CORNER=slow \
	  PATHS_SIGNOFF=$(abspath $(ECO2_PATHS_ECO)) PATHS_OUT=$(abspath $(ECO2_PATHS_DIR))/eco_slow.tsv)
	$(call pnr_step,scripts/eco_paths.tcl,$(ECO2_PATHS_DIR),$(TOP_SDC),paths_eco_fast,$(TOP_ENV) PATHS_CORNER=fast \
	  PATHS_SIGNOFF=$(abspath $(ECO2_PATHS_ECO)) PATHS_OUT=$(abspath $(ECO2_PATHS_DIR))/eco_fast.tsv)
	@paste $(ECO2_PATHS_DIR)/base_slow.tsv $(ECO2_PATHS_DIR)/eco_slow.tsv $(ECO2_PATHS_DIR)/base_fast.tsv \
	  $(ECO2_PATHS_DIR)/eco_fast.tsv | awk -F'\t' 'NR == 1 {printf "%-22s %10s %10s %10s %10s\n", "point", \
	  "setup base", "setup ECO", "hold base", "hold ECO"; next} {printf "%-22s %10s %10s %10s %10s\n", $$1, $$3, $$6, \
	  $$9, $$12}' | tee $(ECO2_PATHS_DIR)/eco2_paths.txt

clean-eco2:
	rm -rf $(ECO2_DIR)
