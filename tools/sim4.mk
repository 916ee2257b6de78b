# simulations of the four-lane derivative: the top's netlist with the lane's, four times
SIM4_OUT ?= $(CHECKS4_OUT)/sim
SIM4_DEFINES := -D BECRUX_RVB_LANES=$(LANE_COPIES)
RESET_X4_NETLISTS ?= $(TOP4_LAYOUT_NETLIST) $(LANE_LAYOUT_NETLIST)
SCAN4_NETLISTS ?= $(TOP4_LAYOUT_NETLIST) $(LANE_LAYOUT_NETLIST)

.PHONY: reset-x4-rtl reset-x4-netlist scan-shift4
reset-x4-rtl:
	$(call sim4_run,reset_x_rtl,$(SIM4_DEFINES) $(RESET_X_RTL) $(SIM_MODELS) $(RESET_X_TB),tb_reset_x,RESET-X PASS)

reset-x4-netlist: $(SIM_CELLS) $(RESET_X4_NETLISTS)
	$(call sim4_run,reset_x_netlist,$(SIM4_DEFINES) -nospecify $(SIM_CELLS) $(SIM_MODELS) $(RESET_X4_NETLISTS) \
		$(RESET_X_TB),tb_reset_x,RESET-X PASS)

scan-shift4: $(SIM_CELLS) $(SCAN4_NETLISTS) $(SCAN4_CHAIN_LIST)
	$(call sim4_run,scan_shift,$(SIM4_DEFINES) -nospecify $(SIM_CELLS) $(SIM_MODELS) $(SCAN4_NETLISTS) \
		tests/scan_shift/tb_scan_shift.sv +chains=$(SCAN4_CHAIN_LIST) +seed=$(SIM_SEED),tb_scan_shift,SCAN SHIFT PASS)

# run name, sources and options, top, pass line
define sim4_run
	mkdir -p $(SIM4_OUT)/$(1)
	set -o pipefail; $(POPPY) sim $(SIM_FLAGS) $(2) --top $(3) 2>&1 | tee $(SIM4_OUT)/$(1)/$(1).log
	grep -q "^$(4)" $(SIM4_OUT)/$(1)/$(1).log
endef
