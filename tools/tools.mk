GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 4
SYNTH_VTS ?= LVT
SYNTH_TOP ?= becrux_rvb
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_RTL := $(shell sed -e 's://.*::' -e 's:#.*::' rtl/files.f 2>/dev/null)
SYNTH_INPUTS := tools/synth.tcl rtl/files.f $(SYNTH_RTL) $(FLOW_SDC) $(wildcard constraints/*.sdc constraints/*.tcl) $(TECH_DIR)/stamp

$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl out=$(SYNTH_DIR) \
		threads=$(SYNTH_THREADS) vts=$(SYNTH_VTS) $(if $(LANES),lanes=$(LANES)) \
		libs=$(LIBRARY_DIR) sdc=$(FLOW_SDC) rc=$(LAYER_RC) \
		$(if $(SYNTH_LEVEL_ARGS),$(SYNTH_LEVEL_ARGS)) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/units.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# layout stages run in the place-and-route tool, which takes OpenROAD's Tcl
OPENROAD_EXE := $(LAYPNR)
