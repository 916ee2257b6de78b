SHELL := /bin/bash
.DELETE_ON_ERROR:
export TMPDIR ?= /tmp

include flow/config.mk
# speed grade: 1152 builds release 1.0, 1200 the 1.2 GHz grade of release 1.1
GRADE ?= 1152
GRADE_1200_CONFIG := signoff/becrux_rvb_1200.toml
ifeq ($(GRADE),1200)
include flow/grade_1200.mk
else ifneq ($(GRADE),1152)
$(error GRADE is 1152 or 1200)
endif
# four-lane derivative of release 2.0: LEVEL selects the hardened lane or the top
LEVEL ?=
ifneq ($(filter-out rvb_lane becrux_rvb4,$(LEVEL)),)
$(error LEVEL is rvb_lane, becrux_rvb4 or empty)
endif
ifneq ($(LEVEL),)
include flow/$(LEVEL).mk
endif
include tools/tools.mk
include flow/flow.mk
include flow/route.mk
# the kit update's ECO belongs to release 1.0
ifeq ($(GRADE)$(LEVEL),1152)
include flow/eco.mk
endif
include tools/sim.mk
# equivalence of the last netlist of the flow, the routed one
EQUIV_LAYOUT_DEF := $(FLOW_OUT)/detail_route/$(DESIGN_NAME).def
include tools/equiv.mk
# own checks of the four-lane derivative across its two levels
include flow/checks4.mk

SIGNOFF ?= signoff
CONFIG ?= signoff/becrux_rvb.toml
SIGNOFF_OUT ?= build/signoff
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
vt-share: $(FLOW_FINAL).def
	$(PYTHON) scripts/check_vt_share.py $(FLOW_FINAL).def --max-slvt-pct $(SLVT_SHARE_MAX)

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

# Releases 1.0 and 1.1 must rebuild to the checksums recorded from a clean checkout.
RELEASE_1_0_FILES := $(SYNTH_NETLIST) $(FLOW_FINAL).def $(ECO_LAYOUT).def $(FLOW_FINAL).gds $(ECO_LAYOUT).gds
RELEASE_1_1_FILES := $(SYNTH_NETLIST) $(FLOW_FINAL).def $(FLOW_FINAL).gds
.PHONY: release-checksums release-files-1.0 release-files-1.1
release-checksums:
	$(MAKE) release-files-1.0
	$(MAKE) GRADE=1200 release-files-1.1
	$(PYTHON) scripts/release_checksums.py --record runs/release_1.0.sha256 --check
	$(PYTHON) scripts/release_checksums.py --record runs/release_1.1.sha256 --check
release-files-1.0: $(RELEASE_1_0_FILES)
release-files-1.1: $(RELEASE_1_1_FILES)

# no withdrawn cell of the kit update in a final netlist
.PHONY: withdrawn
withdrawn: $(FLOW_FINAL).v $(TECH_DIR)/stamp
	$(PYTHON) scripts/check_withdrawn_cells.py --netlist $(FLOW_FINAL).v --withdrawn $(TECH_DIR)/eco/banned.txt

# the 1.2 GHz grade in CI: the flow through detailed routing with its checks, and the bench
# at 0.833 ns
.PHONY: grade-ci grade-front
grade-ci: $(TECH_DIR)/stamp $(FLOW_FINAL).def
	$(MAKE) GRADE=1200 place early floorplan-check route-check power-grid equiv grade-front
grade-front: design-files-check
	$(SIGNOFF) run $(CONFIG) --only design,bench -j 4 --out $(SIGNOFF_OUT)/front

# the grade's design file is release 1.0's with the grade's core period
GRADE_1200_PERIOD_NS := 0.833
.PHONY: design-files design-files-check
design-files:
	$(PYTHON) scripts/speed_grade_design.py --period-ns $(GRADE_1200_PERIOD_NS) --out design_1200.json
design-files-check:
	$(PYTHON) scripts/speed_grade_design.py --period-ns $(GRADE_1200_PERIOD_NS) --out design_1200.json --check

# the command that CI runs
test: front bench-long place early floorplan-check route-check power-grid equiv eco-ci release-checksums grade-ci \
	derivative-ci

# Release 2.0 in CI: both levels through detailed routing with their route and early checks, the
# lane first, because the top reads its hand-off views, and the design and bench checks of both
# configurations. The top is made in a call of its own, after the lane's views exist.
LANE_CONFIG := signoff/rvb_lane.toml
TOP4_CONFIG := signoff/becrux_rvb4.toml
.PHONY: derivative-ci derivative-front
derivative-ci: $(TECH_DIR)/stamp
	$(MAKE) LEVEL=rvb_lane route-check early floorplan-check handoff
	$(MAKE) LEVEL=becrux_rvb4 route-check early
	$(MAKE) derivative-front
derivative-front:
	$(SIGNOFF) run $(LANE_CONFIG) --only design,bench -j 4 --out build/rvb_lane/signoff_front
	$(SIGNOFF) run $(TOP4_CONFIG) --only design,bench -j 4 --out build/becrux_rvb4/signoff_front

front:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out $(SIGNOFF_OUT)/front

# bench runs beyond the sign-off bench budget: the other cases, external lines, AXI reset.
# The bench's initial processes become one C++ file of about 30 MB, which took the compiler
# 17 to 35 minutes with optimization; without it the build takes under two minutes and a
# run of 677,000 core cycles about two. The simulator's own report lines start with '- '
# and follow the verdict.
BENCH_LONG := cases external axi_reset
BENCH_DIR := build/bench_long
BENCH_SIM := $(BENCH_DIR)/obj/simv
BENCH_SOURCES := rtl/files.f tb/files.f $(SYNTH_RTL) $(wildcard tb/*.sv sim/macros/* sim/cells/*)

$(BENCH_SIM): $(BENCH_SOURCES)
	rm -rf $(BENCH_DIR)/obj
	mkdir -p $(BENCH_DIR)
	verilator --cc --main --exe --timing -Wno-fatal --top-module tb_becrux_rvb -Mdir $(BENCH_DIR)/obj -o simv \
		--output-groups 4 --output-split-cfuncs 1000 -f rtl/files.f -f tb/files.f > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(BENCH_DIR)/obj -f Vtb_becrux_rvb.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O1 >> $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

.PHONY: bench-long $(addprefix bench-long-,$(BENCH_LONG))
bench-long: $(addprefix bench-long-,$(BENCH_LONG))
$(addprefix bench-long-,$(BENCH_LONG)): bench-long-%: $(BENCH_SIM)
	$(BENCH_SIM) +test=$* +period_ns=0.868 > $(BENCH_DIR)/$*.log 2>&1 || true
	grep -v '^- ' $(BENCH_DIR)/$*.log | tail -n 1 | grep -qx "BENCH PASS" || { echo "$* failed"; tail -n 5 $(BENCH_DIR)/$*.log; exit 1; }
	@echo "$* passed"

early: $(FLOW_PLACED)
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_PLACED) --out $(SIGNOFF_OUT)/early

# the whole sign-off run and the project's own checks, by release: 1.0 is the frozen block
# and its kit-update ECO, 1.1 the 1.2 GHz grade. All three configurations take several hours.
SIGNOFF_RELEASES ?= 1.0 1.1 2.0
SIGNOFF_FLAGS ?= --release -j 8
# Release 2.0 is not signed off yet, so its runs are whole runs without the release bars.
SIGNOFF_FLAGS_2_0 ?= -j 8
RELEASE_CHECKS := floorplan-check vt-share route-check power-grid clock-slew reset-x-rtl reset-x-netlist equiv
.PHONY: signoff signoff-1.0 signoff-1.1 signoff-2.0 release-checks
signoff: $(addprefix signoff-,$(SIGNOFF_RELEASES))
	$(MAKE) model-check MODEL_CHECK_RELEASES="$(if $(filter 1.0,$(SIGNOFF_RELEASES)),frozen eco) \
		$(if $(filter 1.1,$(SIGNOFF_RELEASES)),1200)"

signoff-1.0: gds
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) release-checks
	$(MAKE) eco kit-update-record
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) eco-check
	$(MAKE) scan-shift SCAN_DEF=$(ECO_LAYOUT).def SIM_OUT=build/sim_eco

# the grade's frozen check starts from release 1.0's final layout
signoff-1.1: $(FLOW_FINAL).def
	$(MAKE) GRADE=1200 gds
	$(SIGNOFF) run $(GRADE_1200_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) GRADE=1200 release-checks withdrawn

# Release 2.0: the lane's whole run, then the top's, whose levels check reads the lane's report,
# then the own checks across both levels. A failed run does not stop the rest, but fails the target.
signoff-2.0:
	$(MAKE) LEVEL=rvb_lane gds handoff
	$(MAKE) LEVEL=becrux_rvb4 gds
	status=0; \
	$(SIGNOFF) run $(LANE_CONFIG) $(SIGNOFF_FLAGS_2_0) --out build/rvb_lane/signoff/rvb_lane || status=1; \
	$(SIGNOFF) run $(TOP4_CONFIG) $(SIGNOFF_FLAGS_2_0) --out build/becrux_rvb4/signoff/becrux_rvb4 || status=1; \
	$(MAKE) -k checks4 || status=1; \
	exit $$status

release-checks:
	$(MAKE) $(RELEASE_CHECKS)
	$(MAKE) scan-shift SCAN_DEF=$(FLOW_FINAL).def SIM_OUT=$(SIM_OUT)_final

clean:
	rm -rf build/*
