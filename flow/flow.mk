FLOW_HOME ?= /opt/orfs/flow
NETLIST ?= build/synth/girvan_zc.v
FUNC_SDC ?= constraints/girvan_zc_func.sdc
SHIFT_SDC ?= constraints/girvan_zc_shift.sdc
PICTURE_EXE ?= openroad
PICTURE_WIDTH ?= 1600

FLOW_WORK := $(CURDIR)/build/flow
RESULTS := $(FLOW_WORK)/results/asap7/girvan_zc/base
REPORTS := $(FLOW_WORK)/reports/asap7/girvan_zc/base
HASHES := $(FLOW_WORK)/hash

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(FUNC_SDC))
RUN = $(ORFS) run RUN_LOG_NAME_STEM=$(basename $(@F)) RUN_SCRIPT=$(CURDIR)/$(strip $(1)) $(2)

# content hashes
# a stage reruns when the hash of its inputs changes. the hash file is rewritten only then, so its date
# moves only with the content. each stage owns the settings of flow/config.mk from its section's label
# to the next stage's label.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.sha=) changed"; fi
endef

FLOORPLAN_INPUTS := $(NETLIST) $(FUNC_SDC) flow/die_size.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl \
  flow/tapcell.tcl flow/pdn.tcl flow/routing_layers.tcl flow/report_stage.tcl
PLACE_INPUTS := flow/routing_layers.tcl flow/report_stage.tcl flow/scan_stitch.tcl
config_section = awk '/^\# $(1)$$$$/ {p = 1} /^\# $(2)$$$$/ {p = 0} p' flow/config.mk

$(HASHES)/floorplan.sha: $(NETLIST) FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS),awk '/^# placement/ {exit} 1' flow/config.mk; echo $(LAYOUT_EXE))

$(HASHES)/place.sha: FORCE
	$(call hash_inputs,$(PLACE_INPUTS),$(call config_section,placement,clock tree))

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

# floorplan
# the netlist and constraints go straight into the results, so the flow never runs synthesis itself
$(RESULTS)/2_floorplan.odb: $(HASHES)/floorplan.sha
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call RUN, flow/report_stage.tcl, FLOW_STAGE=2_floorplan)

# global placement
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(HASHES)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call RUN, flow/report_stage.tcl, FLOW_STAGE=3_3_place_gp)

# detailed placement
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call RUN, flow/report_stage.tcl, FLOW_STAGE=3_place)

# timing and checks of a stage
$(REPORTS)/%.func.figures.txt: $(RESULTS)/%.odb $(FUNC_SDC) flow/report_timing.tcl
	$(call RUN, flow/report_timing.tcl, FLOW_STAGE=$* FLOW_MODE=func FLOW_SDC=$(abspath $(FUNC_SDC)))

$(REPORTS)/%.shift.figures.txt: $(RESULTS)/%.odb $(SHIFT_SDC) flow/report_timing.tcl
	$(call RUN, flow/report_timing.tcl, FLOW_STAGE=$* FLOW_MODE=shift FLOW_SDC=$(abspath $(SHIFT_SDC)))

$(REPORTS)/%.layout.txt: $(RESULTS)/%.odb flow/check_layout.tcl
	$(call RUN, flow/check_layout.tcl, FLOW_STAGE=$*)
	@touch $@

$(REPORTS)/%.floorplan_check.txt: $(RESULTS)/%.odb scripts/check_floorplan.tcl flow/config.mk
	$(call RUN, scripts/check_floorplan.tcl, CHECK_DEF=$(RESULTS)/$*.def CHECK_SETTINGS=$(CURDIR)/flow/config.mk \
	  CHECK_START=$(if $(filter 2_floorplan,$*),1,0))
	@touch $@

# scan chains
# the chains are traced from the stage's netlist, with their order and inversions for the shift simulation
$(REPORTS)/%.scan_chains.txt: $(RESULTS)/%.odb flow/scan_chains.tcl
	$(call RUN, flow/scan_chains.tcl, FLOW_STAGE=$* FLOW_SCAN_CHAINS=$@)

# picture
$(FLOW_WORK)/girvan_zc_place.png: $(RESULTS)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(call RUN, flow/picture.tcl, OPENROAD_EXE=$(shell command -v $(PICTURE_EXE)) \
	  FLOW_STAGE=3_place FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=$(PICTURE_WIDTH))

STAGE_REPORTS = $(foreach mode,func shift,$(REPORTS)/$(1).$(mode).figures.txt) $(REPORTS)/$(1).layout.txt

.PHONY: floorplan global-place place picture ci-flow
floorplan: $(RESULTS)/2_floorplan.odb $(REPORTS)/2_floorplan.layout.txt $(REPORTS)/2_floorplan.floorplan_check.txt
global-place: $(RESULTS)/3_3_place_gp.odb $(call STAGE_REPORTS,3_3_place_gp) $(REPORTS)/3_3_place_gp.scan_chains.txt
place: $(RESULTS)/3_place.odb $(call STAGE_REPORTS,3_place) $(REPORTS)/3_place.floorplan_check.txt
picture: doc/layout.png

# the small picture of the README; it needs the imaging module of the system's Python (python3-pil)
doc/layout.png: $(FLOW_WORK)/girvan_zc_place.png scripts/shrink_picture.py
	/usr/bin/python3 scripts/shrink_picture.py $< $@ 800

# the flow that CI runs
# it stops after global placement and fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro, an unconnected supply or a miss of the floorplan targets.
ci-flow: floorplan $(call STAGE_REPORTS,3_3_place_gp) $(REPORTS)/3_3_place_gp.floorplan_check.txt \
  $(REPORTS)/3_3_place_gp.scan_chains.txt \
  $(FLOW_WORK)/girvan_zc.placed.def

$(FLOW_WORK)/girvan_zc.placed.def: $(RESULTS)/3_3_place_gp.odb
	cp $(RESULTS)/3_3_place_gp.def $@

# the netlist of the placed design, with scan flops, for the equivalence proof against the RTL
$(FLOW_WORK)/girvan_zc.placed.v: $(RESULTS)/3_3_place_gp.odb flow/write_netlist.tcl
	$(call RUN, flow/write_netlist.tcl, FLOW_STAGE=3_3_place_gp FLOW_NETLIST=$@)

.PHONY: ci-equiv
ci-equiv: $(FLOW_WORK)/girvan_zc.placed.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW_WORK)/girvan_zc.placed.v
