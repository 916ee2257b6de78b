# design
export DESIGN_NAME ?= becrux_rvb
export FLOW_NETLIST ?= build/synth/becrux_rvb.v
export FLOW_SDC ?= constraints/func.sdc
export SHIFT_SDC ?= constraints/shift.sdc
export FLOW_OUT ?= build/flow
export TECH_DIR ?= build/tech
export FLOW_THREADS ?= 4

# technology
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS ?= $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export MACRO_LEFS ?= $(foreach macro,fakeram7_2048x39 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
# The kit: corner library lists, layer values and extraction rules that every stage reads.
# The late kit update's restricted libraries and raised wire values are in $(TECH_DIR)/eco.
export LIBRARY_DIR ?= $(TECH_DIR)
export LAYER_RC ?= $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
export LIB_LISTS ?= $(LIBRARY_DIR)/SS_LVT.libs $(LIBRARY_DIR)/SS_RVT.libs $(LIBRARY_DIR)/SS_SLVT.libs $(TECH_DIR)/macros.libs
export DONT_USE_LIST ?= $(TECH_DIR)/dont_use.txt
export SITE ?= asap7sc7p5t

# floorplan: outline
export CORE_UTILIZATION ?= 0.62
export PLACED_UTILIZATION_MAX ?= 0.70
export NOTCH_WIDTH_SHARE ?= 0.40
export NOTCH_HEIGHT_SHARE ?= 0.35
export BAND_HEIGHT ?= 60
export CORE_MARGIN ?= 0.27
# Frozen at the RTL freeze: the height that 62% of the measured area gave at commit aa5429a.
# Empty, the height follows CORE_UTILIZATION again.
export DIE_HEIGHT ?= 401.490

# floorplan: macros
export DELAY_MACRO ?= fakeram7_2048x39
export MICROCODE_MACRO ?= fakeram_256x64
export CACHE_MACRO ?= fakeram_256x128
export MACRO_CHANNEL ?= 14
export CACHE_OFFSET ?= 20
export CACHE_LIFT ?= 20
export MACRO_HALO ?= 1.0
export MACRO_GAP ?= 1.0

# floorplan: keep-outs and taps
export CHANNEL_OPEN_DEPTH ?= 30
export MIN_STRIP ?= 14
export TAP_CELL ?= TAPCELL_ASAP7_75t_R
export TAP_DISTANCE ?= 25

# pins
export PIN_LAYER_HORIZONTAL ?= M4
export PIN_LAYER_VERTICAL ?= M5 M7
export AXI_EDGE ?= 30
export PIN_MARGIN ?= 5
export PIN_STRAP_CLEARANCE ?= 0.1
export WEST_PORTS ?= clk_core clk_reg rst_core_n rst_reg_n sin_* sout_* reg_* scan_en test_mode scan_in* scan_out*
export SOUTH_PORTS ?= clk_axi rst_axi_n m_axi_*

# power grid
export BUMP_PITCH ?= 50
export BUMP_PAD ?= 16
export SUPPLY_VOLTAGE ?= 0.63

# scan
export SCAN_CHAINS ?= 36
export SCAN_DOMAIN_CHAINS ?= clk_core 32 clk_axi 3 clk_reg 1
export SCAN_ENABLE ?= scan_en
export SCAN_IN ?= scan_in
export SCAN_OUT ?= scan_out
export SYNC_FIRST_STAGE ?= first_stage
export CLOCK_PORTS ?= clk_core clk_axi clk_reg
export PORT_BUFFER ?= BUFx4_ASAP7_75t_R

# placement
export PLACE_DENSITY ?= 0.60
export ECO_MARGIN_PS ?= 45
export ECO_WIRE_UM ?= 100
export SIGNAL_LAYERS ?= M2-M7
export CLOCK_LAYERS ?= M4-M7
