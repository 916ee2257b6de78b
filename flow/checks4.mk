# Own checks of the four-lane derivative across its two levels: the hardened lane, placed four
# times, and the top. Each reads the levels' whole sign-off runs and their flows.
ifndef CHECKS4_LOADED
CHECKS4_LOADED := 1

CHECKS4_OUT ?= build/checks4
CHECKS4_MAKE = $(MAKE) -f Makefile -f flow/checks4.mk
LANE_COPIES := 4
HUB_CHAINS := 24
LANE_CHAINS_PER_LANE := 13

# inputs: each level's sign-off run, and the chain lists of its flow
LANE_SIGNOFF ?= build/rvb_lane/signoff/rvb_lane
TOP4_SIGNOFF ?= build/becrux_rvb4/signoff/becrux_rvb4
LANE_LAYOUT_NETLIST ?= $(LANE_SIGNOFF)/layout/final.v
TOP4_LAYOUT_NETLIST ?= $(TOP4_SIGNOFF)/layout/final.v
LANE_LAYOUT_DEF ?= $(LANE_SIGNOFF)/layout/final.def
TOP4_LAYOUT_DEF ?= $(TOP4_SIGNOFF)/layout/final.def
LANE_LAYOUT_SPEF ?= $(LANE_SIGNOFF)/parasitics/{corner}.spef
TOP4_LAYOUT_SPEF ?= $(TOP4_SIGNOFF)/parasitics/{corner}.spef
LANE_CHAIN_LIST ?= build/rvb_lane/flow/scan_stitch/chains.txt
TOP4_CHAIN_LIST ?= build/becrux_rvb4/flow/scan_stitch/chains.txt
LANE_SYNTH_NETLIST ?= build/rvb_lane/synth/rvb_lane.v

# release 2.0 is built on the kit update
KIT_UPDATE_DIR := $(TECH_DIR)/eco

.PHONY: checks4 flat-timing ir-sum vt-share4 withdrawn4 floorplan-check4 clock-slew4 equiv4 memory-pin-width4
checks4: flat-timing ir-sum vt-share4 withdrawn4 floorplan-check4 clock-slew4 scan-shift4 reset-x4-rtl \
	reset-x4-netlist equiv4 memory-pin-width4

# flat timing of the engine: setup at SS, hold at FF, in both modes
FLAT_MODES ?= func=constraints/becrux_rvb4_func.sdc shift=constraints/becrux_rvb4_shift.sdc
FLAT_CORNERS ?= SS=max FF=min
FLAT_JOBS ?= 2
FLAT_FLAGS ?=
CHECKS4_FLAT_OUT ?= $(CHECKS4_OUT)/flat_timing
flat-timing:
	$(PYTHON) scripts/check_flat_timing.py --top $(TOP4_LAYOUT_NETLIST) --block $(LANE_LAYOUT_NETLIST) --copies $(LANE_COPIES) \
		--top-spef '$(TOP4_LAYOUT_SPEF)' --block-spef '$(LANE_LAYOUT_SPEF)' $(addprefix --mode ,$(FLAT_MODES)) \
		$(addprefix --corner ,$(FLAT_CORNERS)) --libraries $(KIT_UPDATE_DIR) --macros $(TECH_DIR)/macros.libs \
		--pending signoff/pending --executable $(OPENROAD_EXE) --jobs $(FLAT_JOBS) --threads $(FLOW_THREADS) \
		--out $(CHECKS4_FLAT_OUT) $(FLAT_FLAGS)

# Flat timing at placement: each level's netlist of its last placed stage, with parasitics
# estimated from where the cells stand. The tree is built by then, because the flat session
# propagates every clock.
FLAT_PLACED_STAGE ?= shift_repair
FLAT_PLACED_OUT ?= $(CHECKS4_OUT)/placed
.PHONY: flat-timing-placed placed-parasitics
# It reads the stage as the flow left it and never runs the flow.
placed-parasitics:
	test -s $(FLOW_OUT)/$(FLAT_PLACED_STAGE)/$(DESIGN_NAME).odb
	mkdir -p $(FLAT_PLACED_OUT)/$(LEVEL)
	PLACED_STAGE=$(FLAT_PLACED_STAGE) PLACED_OUT=$(FLAT_PLACED_OUT)/$(LEVEL) $(OPENROAD_EXE) -no_init -exit \
		flow/top4/placed_parasitics.tcl > $(FLAT_PLACED_OUT)/$(LEVEL)/parasitics.log 2>&1 \
		|| { tail -n 30 $(FLAT_PLACED_OUT)/$(LEVEL)/parasitics.log; exit 1; }
flat-timing-placed:
	$(CHECKS4_MAKE) LEVEL=rvb_lane placed-parasitics
	$(CHECKS4_MAKE) LEVEL=becrux_rvb4 placed-parasitics
	$(CHECKS4_MAKE) flat-timing LANE_LAYOUT_NETLIST=$(FLAT_PLACED_OUT)/rvb_lane/placed.v \
		TOP4_LAYOUT_NETLIST=$(FLAT_PLACED_OUT)/becrux_rvb4/placed.v \
		LANE_LAYOUT_SPEF='$(FLAT_PLACED_OUT)/rvb_lane/{corner}.spef' \
		TOP4_LAYOUT_SPEF='$(FLAT_PLACED_OUT)/becrux_rvb4/{corner}.spef' \
		CHECKS4_FLAT_OUT=$(CHECKS4_OUT)/flat_timing_placed

# Each level is held to its own share of the IR-drop limit by sign-off, and the drops add.
IR_SUM_MAX_PCT ?= 3
ir-sum:
	$(PYTHON) scripts/check_ir_sum.py --level rvb_lane=$(LANE_SIGNOFF)/report.json \
		--level becrux_rvb4=$(TOP4_SIGNOFF)/report.json --max-pct $(IR_SUM_MAX_PCT)

# SLVT share over every instance of the engine
vt-share4:
	$(PYTHON) scripts/check_vt_share.py $(TOP4_LAYOUT_DEF) --block $(LANE_LAYOUT_DEF)=$(LANE_COPIES) --max-slvt-pct $(SLVT_SHARE_MAX)

withdrawn4: $(TECH_DIR)/stamp
	status=0; for netlist in $(LANE_LAYOUT_NETLIST) $(TOP4_LAYOUT_NETLIST); do \
		$(PYTHON) scripts/check_withdrawn_cells.py --netlist $$netlist --withdrawn $(KIT_UPDATE_DIR)/banned.txt || status=1; \
	done; exit $$status

# The sign-off DRC counts rule M4.W.3 on the 96 nm M4 supply pins of the memories inside the
# lanes, which have no drawn layout, and leaves the same shapes out where a memory is the
# design's own macro. This check stands in for that rule on the top's GDS: every M4 shape of a
# width that the rule forbids must lie on a memory's M4 pin.
TOP4_GDS ?= build/becrux_rvb4/flow/final/becrux_rvb.gds
MEMORY_LEFS := $(foreach macro,fakeram7_2048x39 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
memory-pin-width4:
	$(KLAYOUT_PYTHON) scripts/check_memory_pin_width.py --gds $(TOP4_GDS) --lef $(MEMORY_LEFS)

# floorplan and scan targets, clock slew and equivalence of each level, in that level's settings
floorplan-check4:
	status=0; for level in rvb_lane becrux_rvb4; do $(CHECKS4_MAKE) LEVEL=$$level floorplan-check || status=1; done; \
		exit $$status
clock-slew4:
	status=0; for level in rvb_lane becrux_rvb4; do $(CHECKS4_MAKE) -W scripts/check_clock_slew.py LEVEL=$$level clock-slew \
		|| status=1; done; exit $$status
equiv4: $(CHECKS4_OUT)/rtl4.f
	status=0; for level in rvb_lane becrux_rvb4; do $(CHECKS4_MAKE) LEVEL=$$level equiv EQUIV_RTL=$(CHECKS4_OUT)/rtl4.f \
		EQUIV_OUT=$(CHECKS4_OUT)/equiv/$$level || status=1; done; exit $$status

# The equivalence reference reads a file list, so the lane count comes in a file of its own ahead
# of the RTL.
LANES_DEFINE ?= $(CHECKS4_OUT)/lanes.sv
$(CHECKS4_OUT)/lanes.sv:
	mkdir -p $(dir $@)
	printf '`define BECRUX_RVB_LANES $(LANE_COPIES)\n' > $@
.PHONY: $(CHECKS4_OUT)/rtl4.f
$(CHECKS4_OUT)/rtl4.f: rtl/files.f $(LANES_DEFINE)
	mkdir -p $(dir $@)
	{ echo $(LANES_DEFINE); cat rtl/files.f; } > $@

# Every chain of the top: its own chains as its flow lists them, then each lane's chains at
# the top's scan ports of that lane.
SCAN4_CHAIN_LIST ?= $(CHECKS4_OUT)/sim/scan_shift/chains.txt
.PHONY: $(SCAN4_CHAIN_LIST)
$(SCAN4_CHAIN_LIST): $(TOP4_CHAIN_LIST) $(LANE_CHAIN_LIST)
	mkdir -p $(dir $@)
	{ cat $(TOP4_CHAIN_LIST); for lane in $$(seq 0 $$(($(LANE_COPIES) - 1))); do \
		awk -v base=$$(($(HUB_CHAINS) + $(LANE_CHAINS_PER_LANE) * lane)) -v lane=$$lane \
			'/^chain / { $$2 += base; print; next } { sub(/^ */, ""); print "  g_lane[" lane "].u_lane/" $$0 }' \
			$(LANE_CHAIN_LIST); \
	done; } > $@

include tools/sim4.mk

endif
