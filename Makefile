# ======================================================================
# Makefile  Pielinen-SRE build and layout flow
# ======================================================================

SHELL         := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

THREADS       ?= 4
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------
# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a date.
# $(call content_stamp,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.$$$$ \
	  && if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi
endef

.PHONY: FORCE all help
FORCE:

## all                every level to GDS and the hand-off views
all: handoff

help:
	@echo "Targets:"
	@grep -h -E '^## ' $(MAKEFILE_LIST) | sed 's/^## /  /'

include tools/tools.mk
include $(wildcard flow/*.mk)
include $(wildcard mk/*.mk)
