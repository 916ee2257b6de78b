# The hardened lane of release 2.0, built once at four lanes on the kit update and placed four
# times by the top. Everything is set with :=, because a make that calls another passes its
# exported variables down, and the lane's must win over the released defaults there too.
LANE_OUT := build/rvb_lane
# the rules below must not take the place of the Makefile's first target
.DEFAULT_GOAL := all
CONFIG := signoff/rvb_lane.toml
SIGNOFF_OUT := $(LANE_OUT)/signoff
SIM_OUT := $(LANE_OUT)/sim
EQUIV_OUT := $(LANE_OUT)/equiv

# synthesis
SYNTH_DIR := $(LANE_OUT)/synth
SYNTH_TOP := rvb_lane
SYNTH_LEVEL_ARGS := top=rvb_lane defines=BECRUX_RVB_LANES=4 resets=rst

# design
export DESIGN_NAME := rvb_lane
export FLOW_OUT := $(LANE_OUT)/flow
export FLOW_NETLIST := $(SYNTH_DIR)/rvb_lane.v
export FLOW_SDC := constraints/rvb_lane_func.sdc
export SHIFT_SDC := constraints/rvb_lane_shift.sdc

# kit update: restricted libraries, raised layer values and extraction rules
export LIBRARY_DIR := $(TECH_DIR)/eco
export LAYER_RC := $(TECH_DIR)/eco/setRC.tcl
export RCX_RULES := $(TECH_DIR)/eco/rcx_patterns.rules
export LIB_LISTS := $(LIBRARY_DIR)/SS_LVT.libs $(LIBRARY_DIR)/SS_RVT.libs $(LIBRARY_DIR)/SS_SLVT.libs $(TECH_DIR)/macros.libs
export MACRO_LEFS := $(foreach macro,fakeram7_2048x39 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)

# stages of the lane's own
STAGE_SCRIPT_floorplan := flow/lane/floorplan.tcl
STAGE_SCRIPT_pdn := flow/lane/pdn.tcl
STAGE_SCRIPT_pins := flow/lane/pins.tcl

# floorplan: two rows of three delay macros with a band between them, and a logic column
# east of the rows that holds the microcode macros and the rest of the cells
export LANE_BAND_HEIGHT := 10
# placed over synthesized cell area: scan flops, taps, repair, the tree and hold buffers
export LANE_PLACED_GROWTH := 1.28
export LANE_CELL_DENSITY := 0.70
$(FLOW_OUT)/floorplan/$(DESIGN_NAME).odb: flow/lane/macros.tcl flow/rvb_lane.mk

# power grid: the lane's straps end on M7, which carries its supply pins. The top's M8 straps
# cross them every TOP_M8_PITCH um, the first of VDD at TOP_M8_FIRST um above the lane's south
# edge and those of VSS half a pitch higher, and the crossings are the lane's feed points.
# The top centers its first VDD strap at its grid offset (half the bump pitch modulo the strap
# pitch, less 1 um), 4 um above its core's south edge, on which every lane stands.
export LANE_SUPPLY_LAYER := M7
export TOP_M8_PITCH := 10
export TOP_M8_FIRST := 4

# pins: all on the north edge, in groups from west to east. The register bus is decoded into
# the whole lane in the cycle that it arrives, so its group ends over the logic column.
export LANE_PIN_LAYER := M5
export LANE_CLOCK_PORT := clk
export LANE_PIN_ORDER := scan_en scan_in* scan_out* frame_* in_* out_* ext_rd_* ext_wr_* run_ready clear_busy rst bus_*
export LANE_PIN_GROUP_GAP := 8

# early abstract: the outline, macros and pins, so that the top can start its floorplan
LANE_EARLY := $(LANE_OUT)/early
$(LANE_EARLY)/$(DESIGN_NAME).lef: $(FLOW_OUT)/pins/$(DESIGN_NAME).odb flow/handoff.tcl
	mkdir -p $(LANE_EARLY)
	HANDOFF_VIEW=abstract HANDOFF_LAYOUT=$< HANDOFF_OUT=$(LANE_EARLY) $(OPENROAD_EXE) -no_init -exit flow/handoff.tcl \
		> $(LANE_EARLY)/abstract.log 2>&1 || { tail -n 40 $(LANE_EARLY)/abstract.log; exit 1; }
	cp $(FLOW_OUT)/pins/pin_order.txt $(LANE_EARLY)/pin_order.txt

.PHONY: early-abstract
early-abstract: $(LANE_EARLY)/$(DESIGN_NAME).lef

# scan: 13 chains on the clock port, each with its own pair of ports
export CLOCK_PORTS := clk
export SCAN_CHAINS := 13
export SCAN_DOMAIN_CHAINS := clk 13
export SCAN_CLOCK_NAMES := clk clk_core
# Every chain starts and ends at the flops nearest its ports on the north edge, because the
# functional bound on scan_out leaves the lane only a short wire (constraints/rvb_lane_func.sdc).
export SCAN_PORT_FLOPS := yes

# placement and repair
# The released block kept 45 ps of setup slack for the kit update's wire capacitance. The lane is
# built on the kit update, so repair aims at a small margin for routing alone, which also lets
# it close near misses at the end.
export PLACE_DENSITY := 0.70
export ECO_MARGIN_PS := 15
export SETUP_MARGIN_PS := 15

# floorplan check: a rectangle whose density, not the L's starting utilization, set its size
export FLOORPLAN_SHAPE := rectangle
export FLOORPLAN_MACROS := fakeram7_2048x39=6 fakeram_256x64=2
export FLOORPLAN_ROW_MACROS := 3
export FLOORPLAN_ROW_FLUSH := A=west B=west
export FLOORPLAN_ORIENTATIONS := u_sequencer.u_code_0.u_macro=R0 u_sequencer.u_code_1.u_macro=MX
# The band between the rows holds whole rows, so it is no strip to keep out.
export FLOORPLAN_OPEN_BAND := yes
export NORTH_PORTS := *
export WEST_PORTS :=
export SOUTH_PORTS :=
FLOORPLAN_CHECK_FLAGS := --config flow/rvb_lane.mk --record-starting-utilization --record-placed-utilization

# hand-off: the top balances its tree against the lane's insertion delay, read from the timing
# views at the slew that the top's tree gives the lane's clock pin
LANE_PIN_CLOCK_SLEW_PS := 40
LANE_INSERTION := $(FLOW_OUT)/handoff/insertion.txt
$(LANE_INSERTION): $(foreach corner,SS TT FF,$(FLOW_OUT)/handoff/$(DESIGN_NAME)_$(corner).lib) flow/lane/insertion.py
	$(PYTHON) flow/lane/insertion.py --clock $(LANE_CLOCK_PORT) --slew-ps $(LANE_PIN_CLOCK_SLEW_PS) --out $@ \
		$(foreach corner,SS TT FF,$(corner)=$(FLOW_OUT)/handoff/$(DESIGN_NAME)_$(corner).lib)
handoff: $(LANE_INSERTION)

# the pin order, which the top reads to place and mirror the lanes
$(FLOW_OUT)/handoff/pin_order.txt: $(FLOW_OUT)/pins/$(DESIGN_NAME).odb
	mkdir -p $(FLOW_OUT)/handoff
	cp $(FLOW_OUT)/pins/pin_order.txt $@
handoff: $(FLOW_OUT)/handoff/pin_order.txt

# the port constraints must be those that the budgets give
.PHONY: lane-budgets-check
lane-budgets-check:
	$(PYTHON) scripts/lane_budgets.py --check
