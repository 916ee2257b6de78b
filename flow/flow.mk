OPENROAD_EXE ?= openroad
FLOW_PLACED := $(FLOW_OUT)/detail_place/$(DESIGN_NAME).def
FLOW_COMMON := flow/common.tcl flow/config.mk

# Each stage writes its DEF with its database, so that a parallel make finds a rule for either.
define flow_stage
$(FLOW_OUT)/$(1)/$(DESIGN_NAME).odb: $(2) $(or $(STAGE_SCRIPT_$(1)),flow/$(1).tcl) $(3) $(FLOW_COMMON)
	mkdir -p $(FLOW_OUT)/$(1)
	$(OPENROAD_EXE) -no_init -exit $(or $(STAGE_SCRIPT_$(1)),flow/$(1).tcl) > $(FLOW_OUT)/$(1)/$(1).log 2>&1 || { tail -n 40 $(FLOW_OUT)/$(1)/$(1).log; exit 1; }
$(FLOW_OUT)/$(1)/$(DESIGN_NAME).def: $(FLOW_OUT)/$(1)/$(DESIGN_NAME).odb ;
endef

$(eval $(call flow_stage,floorplan,$(FLOW_NETLIST) $(FLOW_SDC) $(TECH_DIR)/stamp,flow/macros.tcl))
$(eval $(call flow_stage,scan_swap,$(FLOW_OUT)/floorplan/$(DESIGN_NAME).odb))
$(eval $(call flow_stage,pdn,$(FLOW_OUT)/scan_swap/$(DESIGN_NAME).odb))
$(eval $(call flow_stage,pins,$(FLOW_OUT)/pdn/$(DESIGN_NAME).odb $(PIN_SOURCE)))
$(eval $(call flow_stage,global_place,$(FLOW_OUT)/pins/$(DESIGN_NAME).odb))
$(eval $(call flow_stage,scan_stitch,$(FLOW_OUT)/global_place/$(DESIGN_NAME).odb))
$(eval $(call flow_stage,resize,$(FLOW_OUT)/scan_stitch/$(DESIGN_NAME).odb))
$(eval $(call flow_stage,detail_place,$(FLOW_OUT)/resize/$(DESIGN_NAME).odb))

$(FLOW_OUT)/scan_stitch/chains.txt: $(FLOW_OUT)/scan_stitch/$(DESIGN_NAME).odb ;

$(FLOW_OUT)/detail_place/$(DESIGN_NAME).png: $(FLOW_PLACED) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_OUT)/detail_place/picture.log 2>&1

$(FLOW_OUT)/ir/VDD.voltage.csv: $(FLOW_OUT)/detail_place/$(DESIGN_NAME).odb flow/ir.tcl
	mkdir -p $(FLOW_OUT)/ir
	$(OPENROAD_EXE) -no_init -exit flow/ir.tcl > $(FLOW_OUT)/ir/ir.log 2>&1 || { tail -n 40 $(FLOW_OUT)/ir/ir.log; exit 1; }
	grep -A 9 "IR report" $(FLOW_OUT)/ir/ir.log

.PHONY: place place-picture place-ir floorplan-check
place: $(FLOW_PLACED)
place-picture: $(FLOW_OUT)/detail_place/$(DESIGN_NAME).png
place-ir: $(FLOW_OUT)/ir/VDD.voltage.csv
floorplan-check: $(FLOW_PLACED)
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(FLOW_OUT)/floorplan/$(DESIGN_NAME).def \
		--placed $(FLOW_PLACED) --chains $(FLOW_OUT)/scan_stitch/chains.txt $(FLOORPLAN_CHECK_FLAGS)
