SHELL := /bin/bash
.DELETE_ON_ERROR:
export TMPDIR ?= /tmp

include flow/config.mk
include tools/tools.mk
include flow/flow.mk
-include flow/route.mk
include tools/sim.mk
include tools/equiv.mk

SIGNOFF ?= signoff
CONFIG := signoff/becrux_rvb.toml
PYTHON ?= python3

.PHONY: all test tech cases model lint front early signoff clean
all: place

# technology set-up
tech: $(TECH_DIR)/stamp
$(TECH_DIR)/stamp: scripts/tech_setup.py
	$(PYTHON) scripts/tech_setup.py --out $(TECH_DIR)

# reference model and generated cases
cases:
	$(PYTHON) model/gen_cases.py

# protocol models, outside CI
model:
	bash murphi/run.sh

# own checks
.PHONY: vt-share
vt-share: $(FLOW_PLACED)
	$(PYTHON) scripts/check_vt_share.py $(FLOW_PLACED) --max-slvt-pct $(SLVT_SHARE_MAX)

# the command that CI runs
test: front place early floorplan-check

front:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/front

early: $(FLOW_PLACED)
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_PLACED) --out build/signoff/early

signoff: place
	$(SIGNOFF) run $(CONFIG)

clean:
	rm -rf build/*
