# clock tree
export CLOCK_WIRE_LAYER ?= M5
export CTS_BUFFERS ?= BUFx8 BUFx12 BUFx12f
export CTS_MAX_SKEW ?= 40
export CTS_MAX_SLEW ?= 60
# the kit's clock-pin slew limit at TT, which the own clock slew check holds
CLOCK_SLEW_LIMIT_PS ?= 60
export CTS_LOAD_RATIO ?= 0.45
export CTS_MAX_WIRE ?= 40

# repair
export SETUP_MARGIN_PS ?= $(ECO_MARGIN_PS)
export HOLD_MARGIN_PS ?= 10
export SCAN_IN_HOLD_MARGIN_PS ?= 20
export MACRO_HOLD_UNCERTAINTY_PS ?= 30
export SLEW_MARGIN_PCT ?= 20
export SLVT_SHARE_MAX ?= 28

# routing
export ROUTE_ADJUSTMENT ?= 0.3
export ROUTE_ITERATIONS ?= 64

# final
export FILL_CELLS ?= DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export KLAYOUT_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS ?= $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
export MACRO_GDS ?=
export GDS_ALLOW_EMPTY ?= fakeram.*
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# hand-off
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_MODES ?= func shift
FLOW_FINAL := $(FLOW_OUT)/final/$(DESIGN_NAME)
FLOW_HANDOFF := $(FLOW_OUT)/handoff/$(DESIGN_NAME)

$(eval $(call flow_stage,cts,$(FLOW_OUT)/detail_place/$(DESIGN_NAME).odb))
$(eval $(call flow_stage,cts_repair,$(FLOW_OUT)/cts/$(DESIGN_NAME).odb))
$(eval $(call flow_stage,shift_repair,$(FLOW_OUT)/cts_repair/$(DESIGN_NAME).odb,$(SHIFT_SDC)))
$(eval $(call flow_stage,global_route,$(FLOW_OUT)/shift_repair/$(DESIGN_NAME).odb))
$(eval $(call flow_stage,detail_route,$(FLOW_OUT)/global_route/$(DESIGN_NAME).odb))
$(eval $(call flow_stage,final,$(FLOW_OUT)/detail_route/$(DESIGN_NAME).odb))

$(FLOW_FINAL).def $(FLOW_FINAL).v: $(FLOW_FINAL).odb

$(FLOW_FINAL).gds: $(FLOW_FINAL).def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
		--gds $(CELL_GDS) $(MACRO_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(FLOW_OUT)/final/gds.log 2>&1 \
		|| { tail -n 20 $(FLOW_OUT)/final/gds.log; exit 1; }

# Hand-off views of a release: one session for each corner's timing model and parasitics,
# one for each mode's constraints, and one for the abstract and the netlist.
# $(1) layout database, $(2) views folder, $(3) settings of the sessions
define handoff_views
$(2)/$(DESIGN_NAME)_%.lib $(2)/$(DESIGN_NAME)_%.spef: $(1) flow/handoff.tcl $(FLOW_COMMON)
	mkdir -p $(2)
	HANDOFF_VIEW=$$* $(3) $(OPENROAD_EXE) -no_init -exit flow/handoff.tcl > $(2)/$$*.log 2>&1 \
		|| { tail -n 40 $(2)/$$*.log; exit 1; }

$(2)/$(DESIGN_NAME)_%.sdc: $(1) flow/handoff.tcl $(FLOW_COMMON) $(FLOW_SDC) $(SHIFT_SDC)
	mkdir -p $(2)
	HANDOFF_VIEW=$$* $(3) $(OPENROAD_EXE) -no_init -exit flow/handoff.tcl > $(2)/$$*.log 2>&1 \
		|| { tail -n 40 $(2)/$$*.log; exit 1; }

$(2)/$(DESIGN_NAME).lef: $(1) flow/handoff.tcl $(FLOW_COMMON)
	mkdir -p $(2)
	HANDOFF_VIEW=abstract $(3) $(OPENROAD_EXE) -no_init -exit flow/handoff.tcl > $(2)/abstract.log 2>&1 \
		|| { tail -n 40 $(2)/abstract.log; exit 1; }

$(2)/$(DESIGN_NAME).v: $(2)/$(DESIGN_NAME).lef ;
endef

handoff_files = $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

$(eval $(call handoff_views,$(FLOW_FINAL).odb,$(FLOW_OUT)/handoff,HANDOFF_LAYOUT=$(FLOW_FINAL).odb HANDOFF_OUT=$(FLOW_OUT)/handoff))

$(FLOW_OUT)/final/clock_slew.tsv: $(FLOW_FINAL).def scripts/check_clock_slew.py scripts/check_clock_slew.tcl $(FLOW_COMMON)
	$(PYTHON) scripts/check_clock_slew.py --def $< --mode func=$(FLOW_SDC) --mode shift=$(SHIFT_SDC) \
		--corner SS --corner TT:typical --corner FF --typical-limit-ps $(CLOCK_SLEW_LIMIT_PS) --executable $(OPENROAD_EXE) --out $@

$(FLOW_FINAL).png: $(FLOW_FINAL).def flow/picture.tcl
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_OUT)/final/picture.log 2>&1 \
		|| { tail -n 20 $(FLOW_OUT)/final/picture.log; exit 1; }

.PHONY: cts route final gds handoff clock-slew final-picture
final-picture: $(FLOW_FINAL).png
cts: $(FLOW_OUT)/shift_repair/$(DESIGN_NAME).odb
route: $(FLOW_OUT)/detail_route/$(DESIGN_NAME).odb
final: $(FLOW_FINAL).def $(FLOW_FINAL).v
gds: $(FLOW_FINAL).gds
handoff: $(FLOW_FINAL).gds $(call handoff_files,$(FLOW_HANDOFF))
clock-slew: $(FLOW_OUT)/final/clock_slew.tsv
