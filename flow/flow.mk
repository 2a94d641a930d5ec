FLOW_HOME ?= /opt/orfs/flow
NETLIST ?= $(SYNTH_DIR)/girvan_zc.v
FUNC_SDC ?= constraints/girvan_zc_func.sdc
SHIFT_SDC ?= constraints/girvan_zc_shift.sdc
PICTURE_EXE ?= openroad
PICTURE_WIDTH ?= 1600

# the base is the flow's variant base, and the grade a variant named after it
FLOW_WORK := $(CURDIR)/build/flow
FLOW_VARIANT := $(ZC_CONFIG)
RESULTS := $(FLOW_WORK)/results/asap7/girvan_zc/$(FLOW_VARIANT)
REPORTS := $(FLOW_WORK)/reports/asap7/girvan_zc/$(FLOW_VARIANT)
HASHES := $(FLOW_WORK)/hash$(if $(filter-out base,$(ZC_CONFIG)),/$(ZC_CONFIG))
PLACED_DEF := $(FLOW_WORK)/girvan_zc$(CONFIG_SUFFIX).placed.def
PLACED_NETLIST := $(FLOW_WORK)/girvan_zc$(CONFIG_SUFFIX).placed.v

# the flow's do- steps of one call must run in order and stop at the first failure, so the call never
# takes the jobs or the -k of an outer make
ORFS = $(MAKE) -j1 -S --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYOUT_EXE) FLOW_VARIANT=$(FLOW_VARIANT) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(FUNC_SDC))
# the log of a report is named after its target and script, so that it never replaces the log of the stage
RUN = $(ORFS) run RUN_LOG_NAME_STEM=$(basename $(@F)).$(basename $(notdir $(strip $(1)))) RUN_SCRIPT=$(CURDIR)/$(strip $(1)) $(2)

# content hashes
# a stage reruns when the hash of its inputs changes. the hash file is rewritten only then, so its date
# moves only with the content. each stage owns the settings of flow/config.mk from its section's label
# to the next stage's label.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.sha=) changed"; fi
endef

FLOORPLAN_INPUTS := $(NETLIST) $(FUNC_SDC) $(SDC_BUDGETS) flow/die_size.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl \
  flow/tapcell.tcl flow/pdn.tcl flow/routing_layers.tcl flow/report_stage.tcl
PLACE_INPUTS := flow/routing_layers.tcl flow/report_stage.tcl flow/global_place_finish.tcl flow/spares.tcl \
  flow/scan_stitch.tcl flow/port_buffers.tcl
# the grade's settings stand in blocks 'ifeq ($$(FLOW_VARIANT),1g25)' inside the stage's section, and
# count only for the grade
ifeq ($(ZC_CONFIG),base)
config_filter = awk '/^ifeq \(\$$\(FLOW_VARIANT\),/ {skip = 1} !skip {print} skip && /^endif/ {skip = 0}'
else
config_filter = cat
endif
config_section = awk '/^\# $(1)$$$$/ {p = 1} /^\# $(2)$$$$/ {p = 0} p' flow/config.mk | $(config_filter)

$(HASHES)/floorplan.sha: $(NETLIST) FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS),awk '/^# placement/ {exit} 1' flow/config.mk | $(config_filter); echo $(LAYOUT_EXE) $(ZC_CONFIG))

$(HASHES)/place.sha: FORCE
	$(call hash_inputs,$(PLACE_INPUTS),$(call config_section,placement,clock tree))

CTS_INPUTS := $(FUNC_SDC) $(SDC_BUDGETS) flow/clock_prepare.tcl flow/clock_finish.tcl flow/scan_reorder.tcl
GLOBAL_ROUTE_INPUTS := flow/routing_layers.tcl flow/global_route_prepare.tcl
DETAIL_ROUTE_INPUTS := $(FUNC_SDC) $(SDC_BUDGETS) flow/route_finish.tcl tools/route_repair.tcl
FINAL_INPUTS := flow/final_report.tcl

$(HASHES)/cts.sha: FORCE
	$(call hash_inputs,$(CTS_INPUTS),$(call config_section,clock tree,global route))

$(HASHES)/global_route.sha: FORCE
	$(call hash_inputs,$(GLOBAL_ROUTE_INPUTS),$(call config_section,global route,detailed route))

$(HASHES)/detail_route.sha: FORCE
	$(call hash_inputs,$(DETAIL_ROUTE_INPUTS),$(call config_section,detailed route,finishing))

$(HASHES)/final.sha: FORCE
	$(call hash_inputs,$(FINAL_INPUTS),$(call config_section,finishing,none))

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

# clock tree
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(HASHES)/cts.sha
	$(ORFS) do-4_1_cts do-4_cts
	$(call RUN, flow/report_stage.tcl, FLOW_STAGE=4_cts)

# global route
# the router stops on overflow, so a database of this stage has none
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(HASHES)/global_route.sha
	$(ORFS) do-5_1_grt
	$(call RUN, flow/report_stage.tcl, FLOW_STAGE=5_1_grt)

# route demand at each column boundary of the macro row
$(REPORTS)/5_1_grt.columns.txt: $(RESULTS)/5_1_grt.odb flow/route_columns.tcl
	$(call RUN, flow/route_columns.tcl, FLOW_COLUMNS=$@)

# detailed route
$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb $(HASHES)/detail_route.sha
	$(ORFS) do-5_2_route
	$(call RUN, flow/report_stage.tcl, FLOW_STAGE=5_2_route)

# fill cells, final report and GDS
FINAL := $(FLOW_WORK)/$(if $(CONFIG_SUFFIX),$(ZC_CONFIG)_)final
$(RESULTS)/6_final.odb: $(RESULTS)/5_2_route.odb $(HASHES)/final.sha
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(FINAL)/girvan_zc.def: $(RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.def $@
	cp $(RESULTS)/6_final.gds $(FINAL)/girvan_zc.gds
	cp $(RESULTS)/6_final.v $(FINAL)/girvan_zc.v
	cp $(RESULTS)/6_final.sdc $(FINAL)/girvan_zc.sdc

$(FINAL)/scan_chains.txt: $(RESULTS)/6_final.odb flow/scan_chains.tcl
	@mkdir -p $(@D)
	$(call RUN, flow/scan_chains.tcl, FLOW_STAGE=6_final FLOW_SCAN_CHAINS=$@)

# timing and checks of a stage
# each corner is timed in a session of its own, the fast one only behind the clock tree
timed_corners = slow $(if $(filter 4_% 5_% 6_%,$(1)),fast)

$(REPORTS)/%.func.figures.txt: $(RESULTS)/%.odb $(FUNC_SDC) flow/report_timing.tcl
	$(foreach corner,$(call timed_corners,$*),$(call RUN, flow/report_timing.tcl, FLOW_STAGE=$* FLOW_MODE=func \
	  FLOW_CORNER=$(corner) FLOW_SDC=$(abspath $(FUNC_SDC))) &&) true
	cat $(foreach corner,$(call timed_corners,$*),$(REPORTS)/$*.func.$(corner).figures.txt) > $@

$(REPORTS)/%.shift.figures.txt: $(RESULTS)/%.odb $(SHIFT_SDC) flow/report_timing.tcl
	$(foreach corner,$(call timed_corners,$*),$(call RUN, flow/report_timing.tcl, FLOW_STAGE=$* FLOW_MODE=shift \
	  FLOW_CORNER=$(corner) FLOW_SDC=$(abspath $(SHIFT_SDC))) &&) true
	cat $(foreach corner,$(call timed_corners,$*),$(REPORTS)/$*.shift.$(corner).figures.txt) > $@

# the global route on the placement estimate
# its hold is judged here, because the global-route estimate of the clock is too late and uneven to
# judge hold by, and the stage leaves hold to the repair after routing
$(REPORTS)/5_1_grt.%.placement.figures.txt: $(RESULTS)/5_1_grt.odb flow/report_timing.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(foreach corner,slow fast,$(call RUN, flow/report_timing.tcl, FLOW_STAGE=5_1_grt FLOW_MODE=$* FLOW_CORNER=$(corner) \
	  FLOW_WIRES=placement FLOW_SDC=$(abspath $(if $(filter shift,$*),$(SHIFT_SDC),$(FUNC_SDC)))) &&) true
	cat $(foreach corner,slow fast,$(REPORTS)/5_1_grt.$*.$(corner).placement.figures.txt) > $@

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

# cells and area by class
# each stage is counted against the synthesized netlist. the stages behind placement also take the
# placed database's cell list, which tells the repair buffers of placement from those of later repairs.
CLASS_STAGES ?= 2_floorplan 3_place 4_cts 5_1_grt 5_2_route 6_final

$(REPORTS)/%.cell_classes.txt: $(RESULTS)/%.odb flow/cell_classes.tcl
	$(call RUN, flow/cell_classes.tcl, FLOW_STAGE=$* FLOW_NETLIST=$(RESULTS)/1_2_yosys.v FLOW_REPORT=$@ \
	  FLOW_CELLS=$(REPORTS)/$*.cells.txt FLOW_PLACED_CELLS=$(if $(filter 4_% 5_% 6_%,$*),$(REPORTS)/3_place.cells.txt))

$(foreach stage,4_cts 5_1_grt 5_2_route 6_final,$(REPORTS)/$(stage).cell_classes.txt): $(REPORTS)/3_place.cell_classes.txt

.PHONY: cell-classes
cell-classes: $(foreach stage,$(CLASS_STAGES),$(REPORTS)/$(stage).cell_classes.txt)

# hold buffers by the endpoints they serve, at the fast corner
# each buffer is put down to the stage that inserted it, from the cell lists of the stages. a buffer
# counts as surplus where its path keeps the repairs' hold margin without it.
HOLD_MARGIN_PS ?= 5
stage_cells = $(foreach report,$(filter %.cell_classes.txt,$(1)),$(basename $(basename $(notdir $(report)))) $(report:.cell_classes.txt=.cells.txt))

$(REPORTS)/%.hold_buffers.txt: $(RESULTS)/%.odb flow/hold_buffers.tcl $(FUNC_SDC)
	$(call RUN, flow/hold_buffers.tcl, FLOW_STAGE=$* FLOW_CORNER=fast FLOW_SDC=$(abspath $(FUNC_SDC)) FLOW_REPORT=$@ \
	  FLOW_HOLD_MARGIN=$(HOLD_MARGIN_PS) FLOW_STAGE_CELLS="$(call stage_cells,$^)")

$(REPORTS)/4_cts.hold_buffers.txt: $(REPORTS)/4_cts.cell_classes.txt
$(REPORTS)/5_1_grt.hold_buffers.txt: $(foreach stage,4_cts 5_1_grt,$(REPORTS)/$(stage).cell_classes.txt)
$(foreach stage,5_2_route 6_final,$(REPORTS)/$(stage).hold_buffers.txt): \
  $(foreach stage,4_cts 5_1_grt 5_2_route,$(REPORTS)/$(stage).cell_classes.txt)

# picture
# unit selection needs the viewer's window, which runs off screen
$(FLOW_WORK)/girvan_zc_final.png: $(RESULTS)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(call RUN, flow/picture.tcl, OPENROAD_EXE=$(shell command -v $(PICTURE_EXE)) OR_ARGS=-gui \
	  FLOW_STAGE=6_final FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=$(PICTURE_WIDTH))

STAGE_REPORTS = $(foreach mode,func shift,$(REPORTS)/$(1).$(mode).figures.txt) $(REPORTS)/$(1).layout.txt

.PHONY: floorplan global-place place cts route final layout picture ci-flow
floorplan: $(RESULTS)/2_floorplan.odb $(REPORTS)/2_floorplan.layout.txt $(REPORTS)/2_floorplan.floorplan_check.txt
global-place: $(RESULTS)/3_3_place_gp.odb $(call STAGE_REPORTS,3_3_place_gp) $(REPORTS)/3_3_place_gp.scan_chains.txt
place: $(RESULTS)/3_place.odb $(call STAGE_REPORTS,3_place) $(REPORTS)/3_place.floorplan_check.txt
cts: $(RESULTS)/4_cts.odb $(call STAGE_REPORTS,4_cts)
route: $(RESULTS)/5_1_grt.odb $(call STAGE_REPORTS,5_1_grt) $(foreach mode,func shift,$(REPORTS)/5_1_grt.$(mode).placement.figures.txt) \
  $(REPORTS)/5_1_grt.columns.txt $(RESULTS)/5_2_route.odb $(call STAGE_REPORTS,5_2_route)
final: $(FINAL)/girvan_zc.def $(FINAL)/scan_chains.txt $(call STAGE_REPORTS,6_final)
layout: place cts route final
picture: doc/layout.png

# the small picture of the README, the only target that writes a committed file. it needs the imaging module
# of the system's Python (python3-pil), so no other target depends on it.
doc/layout.png: $(FLOW_WORK)/girvan_zc_final.png scripts/shrink_picture.py
	/usr/bin/python3 scripts/shrink_picture.py $< $@ 800

# the flow that CI runs
# it stops after global placement and fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro, an unconnected supply or a miss of the floorplan targets.
ci-flow: floorplan $(call STAGE_REPORTS,3_3_place_gp) $(REPORTS)/3_3_place_gp.floorplan_check.txt \
  $(REPORTS)/3_3_place_gp.scan_chains.txt \
  $(PLACED_DEF)

$(PLACED_DEF): $(RESULTS)/3_3_place_gp.odb
	cp $(RESULTS)/3_3_place_gp.def $@

# the netlist of the placed design, with scan flops, for the equivalence proof against the RTL
$(PLACED_NETLIST): $(RESULTS)/3_3_place_gp.odb flow/write_netlist.tcl
	$(call RUN, flow/write_netlist.tcl, FLOW_STAGE=3_3_place_gp FLOW_NETLIST=$@)

.PHONY: ci-equiv
ci-equiv: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST)

# hand-off views
# GDS, abstract, netlist, constraints of both modes, SPEF, and a timing model for each corner, each
# corner written in a session of its own
HANDOFF := $(CURDIR)/build/handoff/girvan_zc$(CONFIG_SUFFIX)
HANDOFF_CORNERS := ss tt ff

# the handed-off constraints stand alone: each corner's files hold the configuration's budgets and the
# clock arrivals that its port budgets count from, and leave out the driving cells of the slow library
handoff_sdc = $(call RUN, flow/handoff_sdc.tcl, FLOW_VARIANT=$(1) FLOW_CORNER=$(2) FLOW_VIEWS=$(3) \
  FLOW_FUNC_SDC=$(abspath $(FUNC_SDC)) FLOW_SHIFT_SDC=$(abspath $(SHIFT_SDC)))

$(HANDOFF)/girvan_zc_func_%.sdc $(HANDOFF)/girvan_zc_shift_%.sdc: $(RESULTS)/6_final.odb flow/handoff_sdc.tcl \
  $(FUNC_SDC) $(SHIFT_SDC) $(SDC_BUDGETS)
	@mkdir -p $(@D)
	$(call handoff_sdc,$(FLOW_VARIANT),$*,$(HANDOFF))

$(HANDOFF)/girvan_zc_%.lib: $(RESULTS)/6_final.odb flow/views.tcl $(HANDOFF)/girvan_zc_func_%.sdc
	$(call RUN, flow/views.tcl, FLOW_CORNER=$* FLOW_VIEWS=$(HANDOFF) FLOW_SDC=$(HANDOFF)/girvan_zc_func_$*.sdc)

handoff_files = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(1)/girvan_zc_$(mode)_$(corner).sdc))

# each handed-off file in the timer with only the views and the kit's libraries of its corner, in a
# clean environment. it fails on an error or warning while the file is read, and on a functional file
# that leaves scan_en free.
HANDOFF_LIB_CORNER_ss := SS
HANDOFF_LIB_CORNER_tt := TT
HANDOFF_LIB_CORNER_ff := FF
handoff_libs = $(foreach vt,R L SL,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)VT_$(1)_nldm_220123.lib)) $(MACRO_LIBS)

define check_handoff_sdc
	@mkdir -p $(@D)
	@rm -f $@.log
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),env -i PATH="$$PATH" CHECK_VIEWS=$(1) CHECK_MODE=$(mode) \
	  CHECK_SDC=$(1)/girvan_zc_$(mode)_$(corner).sdc CHECK_LIBS="$(call handoff_libs,$(HANDOFF_LIB_CORNER_$(corner)))" \
	  sta -no_init -no_splash -exit $(CURDIR)/scripts/check_handoff_sdc.tcl >> $@.log 2>&1 || status=1; )) \
	grep '^handoff sdc' $@.log; \
	if [ $$status != 0 ]; then echo "handoff sdc: see $@.log"; exit 1; fi
	@mv $@.log $@
endef

$(REPORTS)/handoff_sdc.txt: $(call handoff_files,$(HANDOFF)) $(HANDOFF)/girvan_zc_ss.lib scripts/check_handoff_sdc.tcl
	$(call check_handoff_sdc,$(HANDOFF))

$(HANDOFF)/girvan_zc.gds: $(FINAL)/girvan_zc.def
	@mkdir -p $(@D)
	cp $(FINAL)/girvan_zc.gds $@

.PHONY: handoff views
views: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/girvan_zc_$(corner).lib) $(call handoff_files,$(HANDOFF)) \
  $(HANDOFF)/girvan_zc.gds $(REPORTS)/handoff_sdc.txt
	ls -l $(HANDOFF)

handoff: views

# failing endpoints by path class
# a stage of this configuration's layout is timed against the constraints of CLASS_CONFIG, setup at the
# slow corner and hold at the fast one, each corner in a session of its own
CLASS_STAGE ?= 6_final
CLASS_CONFIG ?= $(ZC_CONFIG)
CLASS_REPORT = $(REPORTS)/$(CLASS_STAGE).path_classes.$(CLASS_CONFIG).$(1).txt

.PHONY: path-classes
path-classes: $(RESULTS)/$(CLASS_STAGE).odb flow/path_classes.tcl $(FUNC_SDC) $(SDC_BUDGETS)
	$(foreach corner,slow fast,$(call RUN, flow/path_classes.tcl, FLOW_STAGE=$(CLASS_STAGE) FLOW_CORNER=$(corner) \
	  FLOW_SDC=$(abspath $(FUNC_SDC)) FLOW_REPORT=$(call CLASS_REPORT,$(corner)) ZC_CONFIG=$(CLASS_CONFIG)) &&) true
	cat $(call CLASS_REPORT,slow) $(call CLASS_REPORT,fast)
