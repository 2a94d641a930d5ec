# layout of the second revision, girvan_zc_eco
# the change is a script on the base's final database. the patched sources (eco/eco.mk) are
# synthesized alone, as the reference of the equivalence proof and of sign-off.
ECO_DIR := build/eco
ECO_SRC ?= $(ECO_DIR)/src
ECO_RTL_FILES ?= $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST := $(ECO_DIR)/synth/girvan_zc.v

# synthesis runs in a make of its own, whose synthesis folder is the revision's
ifneq ($(SYNTH_DIR),$(ECO_DIR)/synth)
$(ECO_NETLIST): $(ECO_SRC)/design.json $(FUNC_SDC) tools/synth.tcl
	$(MAKE) --no-print-directory $@ SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)"
endif

# the base's routed database
# by default the one that this checkout builds; a copy of another build's may be named instead
ECO_BASE ?= $(RESULTS)/6_final.odb
ECO_BASE_SDC ?= $(basename $(ECO_BASE)).sdc
ECO_RESULTS := $(FLOW_WORK)/results/asap7/girvan_zc/eco
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/girvan_zc/eco
ECO_FINAL := $(FLOW_WORK)/eco_final

# the change, written as the fill stage of its own flow variant, so that the flow's final report
# and GDS steps follow it. paths through the new cells are repaired up to these margins (ps). on the
# base of run b2 the new count flops were reached through slow single-drive gates at +2.7 ps, so setup
# keeps 20 ps in hand, and hold the 8 ps of the base's last repair.
ECO_SETUP_MARGIN ?= 20
ECO_HOLD_MARGIN ?= 8

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BASE) flow/eco.tcl flow/eco_common.tcl flow/eco.mk
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	$(call RUN, flow/eco.tcl, FLOW_VARIANT=eco ECO_START=$(abspath $(ECO_BASE)) ECO_SDC=$(abspath $(ECO_BASE_SDC)) \
	  ECO_RECORD=$(ECO_REPORTS)/eco_record.txt ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

$(ECO_FINAL)/girvan_zc.def: $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.def $@
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/girvan_zc.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/girvan_zc.v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL)/girvan_zc.sdc

$(ECO_FINAL)/girvan_zc.v $(ECO_FINAL)/girvan_zc.gds: $(ECO_FINAL)/girvan_zc.def

$(ECO_FINAL)/scan_chains.txt: $(ECO_RESULTS)/6_final.odb flow/scan_chains.tcl
	@mkdir -p $(@D)
	$(call RUN, flow/scan_chains.tcl, FLOW_VARIANT=eco FLOW_STAGE=6_final FLOW_SCAN_CHAINS=$(abspath $@))

# timing of the changed database, one corner a session
$(ECO_REPORTS)/6_final.%.figures.txt: $(ECO_RESULTS)/6_final.odb flow/report_timing.tcl
	$(foreach corner,slow fast,$(call RUN, flow/report_timing.tcl, FLOW_VARIANT=eco FLOW_STAGE=6_final \
	  FLOW_MODE=$* FLOW_CORNER=$(corner) FLOW_SDC=$(abspath $(if $(filter shift,$*),$(SHIFT_SDC),$(FUNC_SDC)))) &&) true
	cat $(ECO_REPORTS)/6_final.$*.slow.figures.txt $(ECO_REPORTS)/6_final.$*.fast.figures.txt > $@

# equivalence of the changed layout with the patched sources, guided by the base's synthesis, whose
# names the layout keeps
# the proof's own make takes the changed netlist as it is, since with the patched sources in RTL_FILES it
# would otherwise build the base again from them
ECO_EQUIV_DIR := $(ECO_DIR)/equiv

.PHONY: eco eco-synth eco-equiv eco-timing
eco-synth: $(ECO_NETLIST)
eco: $(ECO_FINAL)/girvan_zc.def $(ECO_FINAL)/scan_chains.txt
eco-timing: $(ECO_REPORTS)/6_final.func.figures.txt $(ECO_REPORTS)/6_final.shift.figures.txt
	cat $^
eco-equiv: $(ECO_FINAL)/girvan_zc.v $(ECO_SRC)/design.json $(ECO_HINTS)/hints.lec
	$(MAKE) --no-print-directory -o $(ECO_FINAL)/girvan_zc.v equiv EQUIV_DIR=$(ECO_EQUIV_DIR) EQUIV_NETLIST=$(ECO_FINAL)/girvan_zc.v \
	  RTL_FILES="$(ECO_RTL_FILES)" EQUIV_STAGES=$(ECO_HINTS)

# hand-off views of the revision, as the base's, one corner a session
ECO_HANDOFF := $(CURDIR)/build/handoff/girvan_zc_eco

$(ECO_HANDOFF)/girvan_zc_func_%.sdc $(ECO_HANDOFF)/girvan_zc_shift_%.sdc: $(ECO_RESULTS)/6_final.odb flow/handoff_sdc.tcl \
  $(FUNC_SDC) $(SHIFT_SDC) $(SDC_BUDGETS)
	@mkdir -p $(@D)
	$(call handoff_sdc,eco,$*,$(ECO_HANDOFF))

$(ECO_HANDOFF)/girvan_zc_%.lib: $(ECO_RESULTS)/6_final.odb flow/views.tcl $(ECO_HANDOFF)/girvan_zc_func_%.sdc
	$(call RUN, flow/views.tcl, FLOW_VARIANT=eco FLOW_CORNER=$* FLOW_VIEWS=$(ECO_HANDOFF) \
	  FLOW_SDC=$(ECO_HANDOFF)/girvan_zc_func_$*.sdc)

$(ECO_REPORTS)/handoff_sdc.txt: $(call handoff_files,$(ECO_HANDOFF)) $(ECO_HANDOFF)/girvan_zc_ss.lib scripts/check_handoff_sdc.tcl
	$(call check_handoff_sdc,$(ECO_HANDOFF))

$(ECO_HANDOFF)/girvan_zc.gds: $(ECO_FINAL)/girvan_zc.def
	@mkdir -p $(@D)
	cp $(ECO_FINAL)/girvan_zc.gds $@

.PHONY: eco-handoff
eco-handoff: $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/girvan_zc_$(corner).lib) \
  $(call handoff_files,$(ECO_HANDOFF)) $(ECO_HANDOFF)/girvan_zc.gds $(ECO_REPORTS)/handoff_sdc.txt
	ls -l $(ECO_HANDOFF)

handoff: eco-handoff
