# ======================================================================
# ci.mk  Continuous integration and sign-off targets
# ======================================================================

CI_DIR := build/ci

.PHONY: ci ci-function ci-flow ci-top signoff

## ci                 function sign-off, partition flow, top early checks
ci:
	@mkdir -p $(CI_DIR)
	@bash .ci/ci_steps.sh

# ----------------------------------------------------------------------
# Function groups at both levels
# ----------------------------------------------------------------------
ci-function:
	signoff run signoff/pielinen_sre.toml --only lock,design,bench --out build/signoff-ci-pielinen_sre
	signoff run signoff/replay_engine.toml --only lock,design,bench --out build/signoff-ci-replay_engine

# ----------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------
## signoff            every level to GDS, the sign-off command, project checks
signoff:
	@bash .ci/signoff_steps.sh
