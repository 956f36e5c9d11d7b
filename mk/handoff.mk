# ======================================================================
# handoff.mk  Views handed to chip integration
# ======================================================================

HANDOFF_DIR := build/handoff
SIGNOFF_TOP := build/signoff/pielinen_sre
SIGNOFF_RE  := build/signoff/replay_engine

.PHONY: handoff

## handoff            GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
handoff: pielinen_sre abstract-replay_engine
	@mkdir -p $(HANDOFF_DIR)
	cp build/pielinen_sre/6_final.gds $(HANDOFF_DIR)/pielinen_sre.gds
	cp build/pielinen_sre/6_final.v $(HANDOFF_DIR)/pielinen_sre.v
	cp $(TOP_VIEWS) $(HANDOFF_DIR)/
	cp $(addprefix build/replay_engine/abstract/replay_engine,$(RE_VIEWS) .gds) $(HANDOFF_DIR)/
	cp build/replay_engine/6_final.v $(HANDOFF_DIR)/replay_engine.v
	cp constraints/pielinen_sre_*.sdc constraints/replay_engine_*.sdc $(HANDOFF_DIR)/
	@# Parasitics are those that sign-off extracted, so they exist after its run.
	@for corner in slow fast; do \
	  for level in pielinen_sre replay_engine; do \
	    spef=$$(ls build/signoff/$$level/parasitics/*$$corner*.spef 2>/dev/null | head -1); \
	    if [ -z "$$spef" ]; then echo "missing $$corner parasitics of $$level: run make signoff"; exit 1; fi; \
	    cp $$spef $(HANDOFF_DIR)/$${level}_$$corner.spef; \
	  done; \
	done
	@report=$$(ls build/checks/pielinen_sre/flat/lane_skew_slow.rpt 2>/dev/null); \
	  if [ -z "$$report" ]; then echo "missing lane skew report: run make signoff"; exit 1; fi; \
	  cp build/checks/pielinen_sre/flat/lane_skew_slow.rpt build/checks/pielinen_sre/flat/lane_skew_fast.rpt $(HANDOFF_DIR)/
	@ls -l $(HANDOFF_DIR)
