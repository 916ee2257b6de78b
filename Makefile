SHELL := /bin/bash
.DELETE_ON_ERROR:
export TMPDIR ?= /tmp

include flow/config.mk
include tools/tools.mk
include flow/flow.mk
include flow/route.mk
include tools/sim.mk
# equivalence of the last netlist of the flow, the routed one
EQUIV_LAYOUT_DEF := $(FLOW_OUT)/detail_route/$(DESIGN_NAME).def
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

# routed design against the open items
ROUTE_CHECK := $(FLOW_OUT)/detail_route/check.txt
$(ROUTE_CHECK): $(FLOW_OUT)/detail_route/$(DESIGN_NAME).odb scripts/route_check.tcl
	$(OPENROAD_EXE) -no_init -exit scripts/route_check.tcl > $(FLOW_OUT)/detail_route/check.log 2>&1 || { tail -n 30 $(FLOW_OUT)/detail_route/check.log; exit 1; }
.PHONY: route-check
route-check: $(ROUTE_CHECK)
	$(PYTHON) scripts/check_route.py $(ROUTE_CHECK) --pending signoff/pending

# The power grid is frozen for the kit update's ECO: the layout's special nets against the
# record written at the freeze. Fill adds no supply wiring, so the routed layout serves.
FROZEN_GRID := signoff/frozen_power_grid.txt
GRID_LAYOUT ?= $(FLOW_OUT)/detail_route/$(DESIGN_NAME).def
.PHONY: power-grid freeze-power-grid
power-grid: $(FLOW_OUT)/detail_route/$(DESIGN_NAME).odb
	$(PYTHON) scripts/check_power_grid.py --def $(GRID_LAYOUT) --check $(FROZEN_GRID)
freeze-power-grid: $(FLOW_OUT)/detail_route/$(DESIGN_NAME).odb
	$(PYTHON) scripts/check_power_grid.py --def $(GRID_LAYOUT) --write $(FROZEN_GRID)

# the command that CI runs
test: front bench-long place early floorplan-check route-check power-grid equiv

front:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/front

# bench runs beyond the sign-off bench budget: the other cases, external lines, AXI reset.
# The simulator's own report lines start with '- ' and follow the verdict.
BENCH_LONG := cases external axi_reset
BENCH_DIR := build/bench_long
.PHONY: bench-long
bench-long:
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module tb_becrux_rvb -Mdir $(BENCH_DIR)/obj \
		-o simv -f rtl/files.f -f tb/files.f > $(BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }
	for run in $(BENCH_LONG); do \
		$(BENCH_DIR)/obj/simv +test=$$run +period_ns=0.868 > $(BENCH_DIR)/$$run.log 2>&1; \
		grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1 | grep -qx "BENCH PASS" || { echo "$$run failed"; tail -n 5 $(BENCH_DIR)/$$run.log; exit 1; }; \
		echo "$$run passed"; \
	done

early: $(FLOW_PLACED)
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_PLACED) --out build/signoff/early

# the whole sign-off run and the project's own checks
signoff: gds
	$(SIGNOFF) run $(CONFIG)
	$(MAKE) floorplan-check vt-share route-check power-grid clock-slew reset-x-rtl reset-x-netlist equiv
	$(MAKE) scan-shift SCAN_DEF=$(FLOW_FINAL).def SIM_OUT=build/sim_final

clean:
	rm -rf build/*
