# 1.2 GHz speed grade: the released RTL, outline and pins at a 0.833 ns core clock, on the
# kit update from synthesis on, in a build folder of its own
GRADE_OUT := build/grade_1200
SYNTH_DIR := $(GRADE_OUT)/synth
EQUIV_OUT := $(GRADE_OUT)/equiv
CONFIG := $(GRADE_1200_CONFIG)
export FLOW_OUT := $(GRADE_OUT)/flow
export FLOW_NETLIST := $(SYNTH_DIR)/becrux_rvb.v
export FLOW_SDC := constraints/func_1200.sdc
export SHIFT_SDC := constraints/shift_1200.sdc

# kit update: restricted libraries, raised layer values and extraction rules
export LIBRARY_DIR := $(TECH_DIR)/eco
export LAYER_RC := $(TECH_DIR)/eco/setRC.tcl
export RCX_RULES := $(TECH_DIR)/eco/rcx_patterns.rules
SIGNOFF_OUT := $(GRADE_OUT)/signoff
SIM_OUT := $(GRADE_OUT)/sim

# The outline is release 1.0's, set at 62% of that netlist's area, and sign-off's frozen
# check compares it. The floorplan check records this netlist's starting utilization.
FLOORPLAN_CHECK_FLAGS := --record-starting-utilization

# pins: the shapes of release 1.0's final layout, which the chip has placed
export PIN_SOURCE := build/flow/final/$(DESIGN_NAME).def

# Set here, and not derived, because a make of release 1.0 that calls this one passes its
# own value down in the environment.
export LIB_LISTS := $(LIBRARY_DIR)/SS_LVT.libs $(LIBRARY_DIR)/SS_RVT.libs $(LIBRARY_DIR)/SS_SLVT.libs $(TECH_DIR)/macros.libs
