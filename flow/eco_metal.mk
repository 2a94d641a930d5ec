# girvan_zc_eco_metal
METAL_RESULTS := $(FLOW_WORK)/results/asap7/girvan_zc/eco_metal
METAL_REPORTS := $(FLOW_WORK)/reports/asap7/girvan_zc/eco_metal
METAL_FINAL := $(FLOW_WORK)/eco_metal_final

# no repair follows the choice of spares, so the script stops when the touched paths miss these margins
# (ps) on placement wires, the all-layer revision's own
METAL_SETUP_MARGIN ?= $(ECO_SETUP_MARGIN)
METAL_HOLD_MARGIN ?= $(ECO_HOLD_MARGIN)

$(METAL_RESULTS)/6_1_fill.odb: $(ECO_BASE) $(CONE_DIR)/cone.v flow/eco_metal.tcl flow/eco_common.tcl flow/eco_metal.mk
	@mkdir -p $(METAL_RESULTS) $(METAL_REPORTS)
	cp $(ECO_BASE_SDC) $(METAL_RESULTS)/6_1_fill.sdc
	$(call RUN, flow/eco_metal.tcl, FLOW_VARIANT=eco_metal ECO_START=$(abspath $(ECO_BASE)) \
	  ECO_SDC=$(abspath $(ECO_BASE_SDC)) ECO_CONE=$(abspath $(CONE_DIR)/cone.v) ECO_RECORD=$(METAL_REPORTS)/eco_record.txt \
	  ECO_SETUP_MARGIN=$(METAL_SETUP_MARGIN) ECO_HOLD_MARGIN=$(METAL_HOLD_MARGIN))

$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_1_fill.odb
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco_metal do-6_report do-gds

$(METAL_FINAL)/girvan_zc.def: $(METAL_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(METAL_RESULTS)/6_final.def $@
	cp $(METAL_RESULTS)/6_final.gds $(METAL_FINAL)/girvan_zc.gds
	cp $(METAL_RESULTS)/6_final.v $(METAL_FINAL)/girvan_zc.v
	cp $(METAL_RESULTS)/6_final.sdc $(METAL_FINAL)/girvan_zc.sdc

$(METAL_FINAL)/girvan_zc.v $(METAL_FINAL)/girvan_zc.gds: $(METAL_FINAL)/girvan_zc.def

$(METAL_FINAL)/scan_chains.txt: $(METAL_RESULTS)/6_final.odb flow/scan_chains.tcl
	@mkdir -p $(@D)
	$(call RUN, flow/scan_chains.tcl, FLOW_VARIANT=eco_metal FLOW_STAGE=6_final FLOW_SCAN_CHAINS=$(abspath $@))

$(METAL_REPORTS)/6_final.%.figures.txt: $(METAL_RESULTS)/6_final.odb flow/report_timing.tcl
	$(foreach corner,slow fast,$(call RUN, flow/report_timing.tcl, FLOW_VARIANT=eco_metal FLOW_STAGE=6_final \
	  FLOW_MODE=$* FLOW_CORNER=$(corner) FLOW_SDC=$(abspath $(if $(filter shift,$*),$(SHIFT_SDC),$(FUNC_SDC)))) &&) true
	cat $(METAL_REPORTS)/6_final.$*.slow.figures.txt $(METAL_REPORTS)/6_final.$*.fast.figures.txt > $@

# equivalence with the patched sources, guided as the all-layer revision's proof, with each count
# register named after the spare flop that holds it
METAL_DIR := build/eco_metal
METAL_HINTS := $(METAL_DIR)/hints

$(METAL_HINTS)/hints.lec: $(ECO_BASE_STAGES)/hints.lec tools/eco_hints.py $(METAL_RESULTS)/6_1_fill.odb
	rm -rf $(METAL_HINTS)
	python3 tools/eco_hints.py $(ECO_BASE_STAGES) $(METAL_HINTS) $(METAL_REPORTS)/eco_record.txt

.PHONY: eco-metal eco-metal-timing eco-metal-equiv
eco-metal: $(METAL_FINAL)/girvan_zc.def $(METAL_FINAL)/scan_chains.txt
eco-metal-timing: $(METAL_REPORTS)/6_final.func.figures.txt $(METAL_REPORTS)/6_final.shift.figures.txt
	cat $^
eco-metal-equiv: $(METAL_FINAL)/girvan_zc.v $(ECO_SRC)/design.json $(METAL_HINTS)/hints.lec
	$(MAKE) --no-print-directory -o $(METAL_FINAL)/girvan_zc.v equiv EQUIV_DIR=$(METAL_DIR)/equiv EQUIV_NETLIST=$(METAL_FINAL)/girvan_zc.v \
	  RTL_FILES="$(ECO_RTL_FILES)" EQUIV_STAGES=$(METAL_HINTS)

# hand-off views, one corner a session
METAL_HANDOFF := $(CURDIR)/build/handoff/girvan_zc_eco_metal

$(METAL_HANDOFF)/girvan_zc_func_%.sdc $(METAL_HANDOFF)/girvan_zc_shift_%.sdc: $(METAL_RESULTS)/6_final.odb flow/handoff_sdc.tcl \
  $(FUNC_SDC) $(SHIFT_SDC) $(SDC_BUDGETS)
	@mkdir -p $(@D)
	$(call handoff_sdc,eco_metal,$*,$(METAL_HANDOFF))

$(METAL_HANDOFF)/girvan_zc_%.lib: $(METAL_RESULTS)/6_final.odb flow/views.tcl $(METAL_HANDOFF)/girvan_zc_func_%.sdc
	$(call RUN, flow/views.tcl, FLOW_VARIANT=eco_metal FLOW_CORNER=$* FLOW_VIEWS=$(METAL_HANDOFF) \
	  FLOW_SDC=$(METAL_HANDOFF)/girvan_zc_func_$*.sdc)

$(METAL_REPORTS)/handoff_sdc.txt: $(call handoff_files,$(METAL_HANDOFF)) $(METAL_HANDOFF)/girvan_zc_ss.lib scripts/check_handoff_sdc.tcl
	$(call check_handoff_sdc,$(METAL_HANDOFF))

$(METAL_HANDOFF)/girvan_zc.gds: $(METAL_FINAL)/girvan_zc.def
	@mkdir -p $(@D)
	cp $(METAL_FINAL)/girvan_zc.gds $@

.PHONY: eco-metal-handoff
eco-metal-handoff: $(foreach corner,$(HANDOFF_CORNERS),$(METAL_HANDOFF)/girvan_zc_$(corner).lib) \
  $(call handoff_files,$(METAL_HANDOFF)) $(METAL_HANDOFF)/girvan_zc.gds $(METAL_REPORTS)/handoff_sdc.txt
	ls -l $(METAL_HANDOFF)

handoff: eco-metal-handoff
