# Four-lane derivative of release 2.0, top level: the hub with four hardened lanes, on the
# kit update from synthesis on, in a build folder of its own. Settings are set with :=,
# because a recursive make passes exported variables down.
TOP4_OUT := build/becrux_rvb4
CONFIG := signoff/becrux_rvb4.toml
SIGNOFF_OUT := $(TOP4_OUT)/signoff
SIM_OUT := $(TOP4_OUT)/sim
EQUIV_OUT := $(TOP4_OUT)/equiv

# synthesis: the hub alone, the lanes as black boxes
SYNTH_DIR := $(TOP4_OUT)/synth
SYNTH_LEVEL_ARGS := boxes=rvb_lane defines=BECRUX_RVB_LANES=4
EQUIV_BOXES := rvb_lane

# design and constraints
export FLOW_OUT := $(TOP4_OUT)/flow
export FLOW_NETLIST := $(SYNTH_DIR)/becrux_rvb.v
export FLOW_SDC := constraints/becrux_rvb4_func.sdc
export SHIFT_SDC := constraints/becrux_rvb4_shift.sdc

# kit update: restricted libraries, raised layer values and extraction rules
export LIBRARY_DIR := $(TECH_DIR)/eco
export LAYER_RC := $(TECH_DIR)/eco/setRC.tcl
export RCX_RULES := $(TECH_DIR)/eco/rcx_patterns.rules
export LIB_LISTS := $(LIBRARY_DIR)/SS_LVT.libs $(LIBRARY_DIR)/SS_RVT.libs $(LIBRARY_DIR)/SS_SLVT.libs $(TECH_DIR)/macros.libs

# lane views: a copy of the lane level's hand-off and GDS, taken whole, so that a lane run that
# writes its views anew cannot change them under a run of the top; the early abstract until the
# lane has a hand-off
LANE_OUT := build/rvb_lane
LANE_HANDOFF := $(LANE_OUT)/flow/handoff/rvb_lane
LANE_SOURCES := $(LANE_HANDOFF).lef $(foreach corner,SS TT FF,$(LANE_HANDOFF)_$(corner).lib) $(LANE_OUT)/flow/final/rvb_lane.gds
LANE_EARLY_LEF := $(LANE_OUT)/early/rvb_lane.lef
LANE_VIEWS := $(TOP4_OUT)/lane
LANE_COPY := $(wildcard $(LANE_HANDOFF).lef $(LANE_VIEWS)/rvb_lane.lef)
export LANE_MASTER := rvb_lane
export LANE_LEF := $(if $(LANE_COPY),$(LANE_VIEWS)/rvb_lane.lef,$(LANE_EARLY_LEF))
export LANE_NETLIST := $(LANE_OUT)/synth/rvb_lane.v
export MACRO_LEFS := $(foreach macro,fakeram7_2048x39 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef) $(LANE_LEF)
LANE_GDS := $(LANE_VIEWS)/rvb_lane.gds
export MACRO_GDS := $(LANE_GDS)

$(LANE_VIEWS)/rvb_lane.lef: $(wildcard $(LANE_SOURCES))
	for view in $(LANE_SOURCES); do test -s $$view || { echo "the lane's views are incomplete: $$view"; exit 1; }; done
	rm -rf $(LANE_VIEWS).new
	mkdir -p $(LANE_VIEWS).new
	cp $(LANE_SOURCES) $(LANE_VIEWS).new/
	rm -rf $(LANE_VIEWS)
	mv $(LANE_VIEWS).new $(LANE_VIEWS)
$(LANE_VIEWS)/rvb_lane.gds $(foreach corner,SS TT FF,$(LANE_VIEWS)/rvb_lane_$(corner).lib): $(LANE_VIEWS)/rvb_lane.lef ;

# Liberty of the lane, a list for each corner, empty until the lane's timing views exist
export BLOCK_LIB_DIR := $(TOP4_OUT)/blocks
BLOCK_LIB_LISTS := $(foreach corner,SS TT FF,$(BLOCK_LIB_DIR)/$(corner).libs)
export LIB_LISTS := $(LIB_LISTS) $(BLOCK_LIB_DIR)/SS.libs
$(BLOCK_LIB_DIR)/%.libs: $(if $(LANE_COPY),$(LANE_VIEWS)/rvb_lane.lef)
	mkdir -p $(BLOCK_LIB_DIR)
	ls $(LANE_VIEWS)/rvb_lane_$*.lib > $@ 2>/dev/null || : > $@

# stages of the top's own
STAGE_SCRIPT_floorplan := flow/top4/floorplan.tcl
STAGE_SCRIPT_pdn := flow/top4/pdn.tcl
STAGE_SCRIPT_pins := flow/top4/pins.tcl
STAGE_SCRIPT_cts := flow/top4/cts.tcl
STAGE_SCRIPT_global_route := flow/top4/global_route.tcl
# tree buffers whose nets reach farther get the stronger buffer (clock slew at the typical corner)
export CLOCK_LONG_WIRE := 60
export CLOCK_STRONG_BUFFER := BUFx16f
# chains of copies to the cache SRAMs' clock pins, and repeaters on far loads of tree nets
export CLOCK_MACRO_SEGMENT := 50
export CLOCK_REPEAT_WIRE := 90
$(FLOW_OUT)/floorplan/$(DESIGN_NAME).odb: flow/top4/macros.tcl $(LANE_LEF) $(LANE_NETLIST) $(BLOCK_LIB_LISTS)
$(FLOW_OUT)/pins/$(DESIGN_NAME).odb: flow/top4/port_region.tcl
$(FLOW_OUT)/final/$(DESIGN_NAME).gds: $(LANE_GDS)

# routed ECO: the top's buffers on the scan_in chains into lane 3 take their low-Vt twins
# and one clock driver its super-low-Vt twin (flow/top4/route_eco.tcl says why); the final
# stage starts from its database
export ROUTE_ECO_SCAN_LANE := g_lane[3].u_lane
export ROUTE_ECO_FROM_VT := R
export ROUTE_ECO_TO_VT := L
export ROUTE_ECO_CLOCK_DRIVERS := clkbuf_0__013375_
export ROUTE_ECO_CLOCK_VT := SL
export FINAL_INPUT_STAGE := route_eco
$(FLOW_OUT)/route_eco/$(DESIGN_NAME).odb: $(FLOW_OUT)/detail_route/$(DESIGN_NAME).odb flow/top4/route_eco.tcl \
		flow/common.tcl flow/config.mk flow/becrux_rvb4.mk
	mkdir -p $(FLOW_OUT)/route_eco
	$(OPENROAD_EXE) -no_init -exit flow/top4/route_eco.tcl > $(FLOW_OUT)/route_eco/route_eco.log 2>&1 \
		|| { tail -n 40 $(FLOW_OUT)/route_eco/route_eco.log; exit 1; }
$(FLOW_OUT)/route_eco/$(DESIGN_NAME).def: $(FLOW_OUT)/route_eco/$(DESIGN_NAME).odb ;
$(FLOW_OUT)/final/$(DESIGN_NAME).odb: $(FLOW_OUT)/route_eco/$(DESIGN_NAME).odb

# floorplan: outline
export CENTRAL_CHANNEL := 12
# two lanes stand a macro gap apart, with room for place_macro's track snap of up to 0.04 um
export LANE_GAP := 1.1
# place_macro moves a lane east by up to one common pitch of the vertical layers
export LANE_SNAP := 0.576
# The spine carries every port of lanes 2 and 3 past the notch's inner corner, and its
# repeaters need tapped rows.
export SPINE_HEIGHT := 20
export AXI_PIN_MARGIN := 1.0
# The pin stage keeps every strap span of M5 and M7 free on all pin layers, which leaves
# about half of the channel's foot to the AXI4 pins.
export PIN_TRACK_SHARE := 0.5

# floorplan: hub macros
export CACHE_LIFT := 20
export CACHE_EAST_ROOM := 30

# pins
export PIN_LAYER_VERTICAL := M3 M5 M7
export WEST_PORTS := clk_core clk_reg rst_core_n rst_reg_n sin_* sout_* reg_* scan_en test_mode scan_in* scan_out*
export SOUTH_PORTS := clk_axi rst_axi_n m_axi_*
export AXI_PORTS := m_axi_*
export AXI_REGION_DENSITY := 0.35

# scan: the hub's chains; the lanes' chains pass through the RTL to ports of their own
export SCAN_CHAINS := 24
export SCAN_DOMAIN_CHAINS := clk_core 20 clk_axi 3 clk_reg 1

# placement: test_mode reaches the reset synchronizers' bypass gates across the arm, and its
# net is repaired with scan_en, free of the case analysis that holds both at 0
export REPAIR_FREE_PORTS := scan_en test_mode

# placement: the arm is about five times the hub's cell area, and the hub is spread over
# it so that the spine keeps tracks for the lanes' ports
export PLACE_DENSITY := 0.50

# floorplan check: the L holds the contents of both levels, each lane counted by its synthesized
# netlist. The placed utilization of the released ceiling counts a lane by its outline, so it is
# only recorded.
export FLOORPLAN_MACROS := $(CACHE_MACRO)=4 rvb_lane=4
export FLOORPLAN_ORIENTATIONS := g_lane[0].u_lane=R0 g_lane[1].u_lane=MY g_lane[2].u_lane=R0 g_lane[3].u_lane=MY \
	*u_line_cache*=MX,R180
FLOORPLAN_CHECK_FLAGS := --config flow/becrux_rvb4.mk --block-contents rvb_lane=$(LANE_NETLIST) \
	--record-placed-utilization

# every stage follows these settings, as the released stages follow flow/config.mk
TOP4_STAGES := floorplan scan_swap pdn pins global_place scan_stitch resize detail_place cts cts_repair shift_repair \
	global_route detail_route route_eco final
$(foreach stage,$(TOP4_STAGES),$(FLOW_OUT)/$(stage)/$(DESIGN_NAME).odb): flow/becrux_rvb4.mk
