# kit update ECO on the frozen final layout
export ECO_START ?= $(FLOW_FINAL).odb
# The setup margin covers only the nets that the ECO changes, which are estimated until
# routed. The rest are timed on their frozen wires, extracted with the raised rules.
export ECO_SETUP_MARGIN_PS ?= 10
ECO_OUT := $(FLOW_OUT)/eco
ECO_LAYOUT := $(ECO_OUT)/$(DESIGN_NAME)
ECO_CONFIG := signoff/becrux_rvb_eco.toml

$(ECO_LAYOUT).odb: $(ECO_START) flow/eco.tcl $(FLOW_COMMON) $(TECH_DIR)/stamp
	mkdir -p $(ECO_OUT)
	$(OPENROAD_EXE) -no_init -exit flow/eco.tcl > $(ECO_OUT)/eco.log 2>&1 || { tail -n 40 $(ECO_OUT)/eco.log; exit 1; }
	cat $(ECO_OUT)/eco_record.txt

$(ECO_LAYOUT).def $(ECO_LAYOUT).v $(ECO_LAYOUT).spef: $(ECO_LAYOUT).odb ;

$(ECO_LAYOUT).gds: $(ECO_LAYOUT).def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
		--gds $(CELL_GDS) $(MACRO_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(ECO_OUT)/gds.log 2>&1 \
		|| { tail -n 20 $(ECO_OUT)/gds.log; exit 1; }

# the kit update's release, beside the frozen one
ECO_HANDOFF := $(FLOW_OUT)/eco_handoff/$(DESIGN_NAME)
$(eval $(call handoff_views,$(ECO_LAYOUT).odb $(TECH_DIR)/stamp,$(FLOW_OUT)/eco_handoff,HANDOFF_LAYOUT=$(ECO_LAYOUT).odb \
	HANDOFF_OUT=$(FLOW_OUT)/eco_handoff HANDOFF_TECH=$(TECH_DIR)/eco HANDOFF_RULES=$(TECH_DIR)/eco/rcx_patterns.rules \
	HANDOFF_LAYER_RC=$(TECH_DIR)/eco/setRC.tcl))
handoff: $(ECO_LAYOUT).gds $(call handoff_files,$(ECO_HANDOFF))

# Timing models of both releases against flat timing of the block at a small top, one session
# a corner each. A model may promise at most half the hold uncertainty of the specification
# more slack than flat timing finds.
MODEL_CHECK_OUT ?= build/model_check
MODEL_CHECK_RELEASES ?= frozen eco 1200
MODEL_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
MODEL_CHECK_JOBS ?= 2
MODEL_OPTIMISM_PS ?= 4
# a model to check in place of a release's own, as CORNER=FILE
MODEL_CHECK_REPLACE ?=
MODEL_CHECK_VIEWS_frozen := $(FLOW_OUT)/handoff
MODEL_CHECK_VIEWS_eco := $(FLOW_OUT)/eco_handoff
MODEL_CHECK_LIBRARIES_frozen := $(TECH_DIR)
MODEL_CHECK_LIBRARIES_eco := $(TECH_DIR)/eco

MODEL_CHECK_VIEWS_1200 := build/grade_1200/flow/handoff
MODEL_CHECK_LIBRARIES_1200 := $(TECH_DIR)/eco

# the 1.2 GHz grade's views, built in its own settings
.PHONY: model-check model-views-frozen model-views-eco model-views-1200
model-views-frozen: $(call handoff_files,$(FLOW_HANDOFF))
model-views-eco: $(call handoff_files,$(ECO_HANDOFF))
model-views-1200:
	$(MAKE) GRADE=1200 handoff
handoff: model-views-1200

model-check: $(addprefix model-views-,$(MODEL_CHECK_RELEASES))
	status=0; \
	$(foreach release,$(MODEL_CHECK_RELEASES),$(PYTHON) scripts/check_timing_models.py --release $(release) \
		--views $(MODEL_CHECK_VIEWS_$(release)) --libraries $(MODEL_CHECK_LIBRARIES_$(release)) \
		--macros $(TECH_DIR)/macros.libs --lefs $(TECH_LEF) $(CELL_LEFS) --macro-lefs $(MACRO_LEFS) \
		--corners $(MODEL_CHECK_CORNERS) $(addprefix --model ,$(MODEL_CHECK_REPLACE)) \
		--bound-ps $(MODEL_OPTIMISM_PS) --executable $(OPENROAD_EXE) --jobs $(MODEL_CHECK_JOBS) \
		--threads $(FLOW_THREADS) --out $(MODEL_CHECK_OUT)/$(release) || status=1;) \
	exit $$status

# the model check's faulty input, a fast model with the slow corner's arcs
BAD_MODEL_DIR ?= build/bad_model
$(BAD_MODEL_DIR)/$(DESIGN_NAME)_FF.lib: $(call handoff_files,$(FLOW_HANDOFF)) tests/cases/bad_inputs/timing_model/two_corners.tcl
	mkdir -p $(BAD_MODEL_DIR)
	BAD_MODEL_OUT=$(BAD_MODEL_DIR) $(OPENROAD_EXE) -no_init -exit tests/cases/bad_inputs/timing_model/two_corners.tcl \
		> $(BAD_MODEL_DIR)/two_corners.log 2>&1 || { tail -n 20 $(BAD_MODEL_DIR)/two_corners.log; exit 1; }

.PHONY: eco eco-check eco-withdrawn eco-macros eco-power-grid eco-vt-share eco-clock-slew kit-update-record kit-update-timing eco-timing eco-signoff-timing
eco: $(ECO_LAYOUT).gds $(ECO_LAYOUT).spef $(ECO_LAYOUT).v

# derived views beside the kit's
kit-update-record: $(TECH_DIR)/stamp
	$(PYTHON) scripts/kit_update_record.py --tech $(TECH_DIR)

# own checks of the ECO layout against the frozen one
ECO_NETLIST ?= $(ECO_LAYOUT).v
ECO_DEF ?= $(ECO_LAYOUT).def
FROZEN_DEF ?= $(FLOW_FINAL).def
eco-check: eco-withdrawn eco-macros eco-power-grid eco-vt-share eco-clock-slew
eco-withdrawn: $(ECO_NETLIST)
	$(PYTHON) scripts/check_withdrawn_cells.py --netlist $(ECO_NETLIST) --withdrawn $(TECH_DIR)/eco/banned.txt
eco-macros: $(ECO_DEF) $(FROZEN_DEF)
	$(PYTHON) scripts/check_macros.py --def $(ECO_DEF) --frozen $(FROZEN_DEF) --lef $(MACRO_LEFS)
eco-power-grid: $(ECO_DEF)
	$(PYTHON) scripts/check_power_grid.py --def $(ECO_DEF) --check $(FROZEN_GRID)
eco-vt-share: $(ECO_DEF)
	$(PYTHON) scripts/check_vt_share.py $(ECO_DEF) --max-slvt-pct $(SLVT_SHARE_MAX)

# clock slew at every clock pin, with the raised wire values
$(ECO_OUT)/clock_slew.tsv: $(ECO_LAYOUT).def scripts/check_clock_slew.py scripts/check_clock_slew.tcl $(FLOW_COMMON)
	LAYER_RC=$(TECH_DIR)/eco/setRC.tcl RCX_RULES=$(TECH_DIR)/eco/rcx_patterns.rules $(PYTHON) scripts/check_clock_slew.py --def $< --mode func=$(FLOW_SDC) \
		--mode shift=$(SHIFT_SDC) --corner SS --corner TT:typical --corner FF --typical-limit-ps $(CLOCK_SLEW_LIMIT_PS) \
		--executable $(OPENROAD_EXE) --out $@
eco-clock-slew: $(ECO_OUT)/clock_slew.tsv

# Timing of a layout under the kit's and the raised extraction rules, in both modes.
# One session a mode, because a session keeps the constraints that it has read.
TIMING_LAYOUT ?= $(FLOW_FINAL).odb
TIMING_OUT ?= build/kit_update/frozen
TIMING_VIEWS := func_kit func_eco shift_kit shift_eco
TIMING_RULES_kit := $(PLATFORM_DIR)/rcx_patterns.rules
TIMING_RULES_eco := $(TECH_DIR)/eco/rcx_patterns.rules
TIMING_SDC_func := $(FLOW_SDC)
TIMING_SDC_shift := $(SHIFT_SDC)

$(TIMING_OUT)/%.log: $(TIMING_LAYOUT) scripts/kit_update_timing.tcl $(TECH_DIR)/stamp
	mkdir -p $(TIMING_OUT)
	TIMING_LAYOUT=$(TIMING_LAYOUT) TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_OUT=$(TIMING_OUT)/$* \
		TIMING_SDC=$(TIMING_SDC_$(word 1,$(subst _, ,$*))) TIMING_RULES=$(TIMING_RULES_$(word 2,$(subst _, ,$*))) \
		$(OPENROAD_EXE) -no_init -exit scripts/kit_update_timing.tcl > $@.part 2>&1 || { tail -n 30 $@.part; exit 1; }
	mv $@.part $@

kit-update-timing: $(addprefix $(TIMING_OUT)/,$(addsuffix .log,$(TIMING_VIEWS)))
	@for view in $(TIMING_VIEWS); do echo "$$view"; grep -h -E '^(withdrawn|timing|ends|limits) ' $(TIMING_OUT)/$$view.log; done

eco-timing: $(ECO_LAYOUT).odb
	$(MAKE) kit-update-timing TIMING_LAYOUT=$(ECO_LAYOUT).odb TIMING_OUT=build/kit_update/eco

# sign-off of the ECO, timing alone, between layouts
eco-signoff-timing: eco
	$(SIGNOFF) run $(ECO_CONFIG) --only slack,electrical -j 8 --out build/so_eco_timing

# the ECO layout against the open items, with the restricted libraries and raised rules
ECO_ROUTE_CHECK := $(ECO_OUT)/check.txt
$(ECO_ROUTE_CHECK): $(ECO_LAYOUT).odb scripts/route_check.tcl
	ROUTE_CHECK_STAGE=eco ROUTE_CHECK_LIBRARIES=$(TECH_DIR)/eco ROUTE_CHECK_RULES=$(TECH_DIR)/eco/rcx_patterns.rules \
		$(OPENROAD_EXE) -no_init -exit scripts/route_check.tcl > $(ECO_OUT)/check.log 2>&1 || { tail -n 30 $(ECO_OUT)/check.log; exit 1; }
.PHONY: eco-route-check eco-ci
eco-route-check: $(ECO_ROUTE_CHECK)
	$(PYTHON) scripts/check_route.py $(ECO_ROUTE_CHECK) --pending signoff/pending

# what CI runs of the ECO: the stage itself, its route check and the withdrawn cells
eco-ci: eco-route-check eco-withdrawn

# The kit update's layout timed at the 1.2 GHz grade's clock, as released, before any work
# on the grade, and the grade's own final layout, by path group. Ends within the bound
# are listed, so that each group shows its worst path.
GRADE_TIMING_BOUND_PS ?= 150
define grade_timing
	$(MAKE) $(2)/func_eco.log $(2)/shift_eco.log TIMING_LAYOUT=$(1) TIMING_OUT=$(2) \
		FLOW_SDC=constraints/func_1200.sdc SHIFT_SDC=constraints/shift_1200.sdc TIMING_ENDS_SLACK_MAX=$(GRADE_TIMING_BOUND_PS) \
		TIMING_MACRO_DERATE="$(3)"
	grep -h -E '^(timing|ends|limits) ' $(2)/func_eco.log $(2)/shift_eco.log
	$(PYTHON) scripts/timing_groups.py --examples 1 $(2)/*/*_ends.tsv
endef
# The kit's cells are up to 1.44 times slower at SS than at TT and take about 0.74 of their
# TT delay at FF. With the 5% OCV that gives 1.51 and 0.70, against the 1.10 and 0.90 that
# the constraints give the typical-only views.
SRAM_CORNER_DERATE ?= 1.51 0.70
.PHONY: grade-measure grade-timing grade-timing-sram
grade-measure: $(ECO_LAYOUT).odb
	$(call grade_timing,$(ECO_LAYOUT).odb,build/kit_update/eco_833)
grade-timing:
	$(MAKE) GRADE=1200 final
	$(call grade_timing,build/grade_1200/flow/final/$(DESIGN_NAME).odb,build/grade_1200/timing)
grade-timing-sram:
	$(MAKE) GRADE=1200 final
	$(call grade_timing,build/grade_1200/flow/final/$(DESIGN_NAME).odb,build/grade_1200/timing_sram,$(SRAM_CORNER_DERATE))
