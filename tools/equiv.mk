EQUIV_OUT ?= build/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 3600
EQUIV_RTL ?= rtl/files.f
EQUIV_BOXES ?=
EQUIV_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_LAYOUT_DEF ?= $(FLOW_PLACED)
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_LIBS = $(TECH_DIR)/SS_LVT.libs $(TECH_DIR)/SS_RVT.libs $(TECH_DIR)/SS_SLVT.libs $(TECH_DIR)/macros.libs
EQUIV_LAYOUT_NETLIST ?= $(EQUIV_OUT)/layout_netlist/$(DESIGN_NAME).v

# Scan is compared in functional mode: scan_en is held low and the scan outputs are taken
# off both designs. eqcheck refuses symbolic links and inputs in its working folder, so it
# runs in the resolved job folder with its inputs in in/.
define equiv_job
	rm -rf $(EQUIV_OUT)/$(1)
	mkdir -p $(EQUIV_OUT)/$(1)/in
	$(GATESYN) ref --top $(DESIGN_NAME) $$(sed 's/^/--lib /' $(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES)) \
		--remove-port $(SCAN_OUT) -o $(EQUIV_OUT)/$(1)/in/ref.v --findings $(EQUIV_OUT)/$(1)/ref.findings \
		$$(sed -e 's://.*::' -e 's:#.*::' $(EQUIV_RTL)) > $(EQUIV_OUT)/$(1)/ref.log 2>&1 \
		|| { tail -n 20 $(EQUIV_OUT)/$(1)/ref.log; exit 1; }
	$(PYTHON) tools/equiv/make_job.py --netlist $(2) --reference $(EQUIV_OUT)/$(1)/in/ref.v --job $(EQUIV_OUT)/$(1) \
		--top $(DESIGN_NAME) $(addprefix --lib-list ,$(EQUIV_LIBS)) $(addprefix --clock ,$(CLOCK_PORTS)) \
		--constant $(SCAN_ENABLE)=0 --remove-port $(SCAN_OUT) $(if $(wildcard $(EQUIV_HINTS)),--hints $(EQUIV_HINTS)) \
		--budget $(EQUIV_BUDGET_S) --threads $(EQUIV_THREADS)
	cd $$(realpath $(EQUIV_OUT)/$(1)) || exit 1; $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -h Verdict eqcheck.out; exit $$status
endef

# the last layout's netlist, unless the flow writes one
$(EQUIV_OUT)/layout_netlist/$(DESIGN_NAME).v: $(EQUIV_LAYOUT_DEF) tests/scan_shift/write_netlist.tcl
	mkdir -p $(dir $@)
	NETLIST_DEF=$(EQUIV_LAYOUT_DEF) NETLIST_OUT=$@ $(LAYPNR) -no_init -no_splash -threads 2 -exit \
		tests/scan_shift/write_netlist.tcl > $(dir $@)write_netlist.log 2>&1 || { tail -n 20 $(dir $@)write_netlist.log; exit 1; }

.PHONY: equiv equiv-synth
equiv: $(EQUIV_LAYOUT_NETLIST) $(TECH_DIR)/stamp
	$(call equiv_job,layout,$(EQUIV_LAYOUT_NETLIST))

equiv-synth: $(EQUIV_SYNTH_NETLIST) $(TECH_DIR)/stamp
	$(call equiv_job,synth,$(EQUIV_SYNTH_NETLIST))
