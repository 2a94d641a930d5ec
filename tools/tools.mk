SYNTH_EXE ?= gatesyn
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy
LAYOUT_EXE ?= $(shell command -v laypnr)

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_SDC_DIR ?= /opt/signoff

# design
# the fill entry count defaults to the top's own parameter, so that netlists and RTL runs agree
FILL_ENTRIES ?= $(shell sed -n 's/^ *parameter int FILL_ENTRIES = \([0-9]*\).*/\1/p' rtl/girvan_zc.sv)
RTL_FILES ?= rtl/zc_pkg.sv $(filter-out rtl/zc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC ?= constraints/girvan_zc_func.sdc
SDC_BUDGETS := constraints/girvan_zc_budgets.tcl

# libraries
# slow corner in three thresholds, and the macros' typical views last
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SYNTH_VT ?= R L SL
SLOW_CELL_LIBS := $(foreach vt,$(SYNTH_VT),$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)))
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram_32x46.lib
SYNTH_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VT),$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF_DIR)/fakeram_256x128.lef $(ASAP7_LEF_DIR)/fakeram_32x46.lef
# the platform's list, with scan flops kept for the swap after the floorplan and DFFHQx4 barred for lack of a scan twin
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# synthesis
SYNTH_DIR := $(CONFIG_BUILD)/synth
NETLIST ?= $(SYNTH_DIR)/girvan_zc.v
SYNTH_THREADS ?= 8
UNIT_DIR := $(SYNTH_DIR)/units
SYNTH_RUNS := $(SYNTH_DIR)/girvan_zc.v $(UNIT_DIR)/girvan_zc.json

$(SYNTH_DIR)/fill_entries: tools-always
	@mkdir -p $(@D)
	@echo $(FILL_ENTRIES) | cmp -s - $@ || echo $(FILL_ENTRIES) > $@

$(SYNTH_RUNS): export SYNTH_RTL = $(RTL_FILES)
$(SYNTH_RUNS): export SYNTH_LIBS = $(SLOW_CELL_LIBS)
$(SYNTH_RUNS): export SYNTH_MACRO_LIBS = $(MACRO_LIBS)
$(SYNTH_RUNS): export SYNTH_LEFS := $(SYNTH_LEFS)
$(SYNTH_RUNS): export SYNTH_WIRE_RC = $(FLOW_HOME)/platforms/asap7/setRC.tcl
$(SYNTH_RUNS): export SYNTH_DONT_USE := $(SYNTH_DONT_USE)
$(SYNTH_RUNS): export SYNTH_SDC = $(FUNC_SDC)
$(SYNTH_DIR)/girvan_zc.v: export SYNTH_DIR := $(SYNTH_DIR)
$(SYNTH_RUNS): export SYNTH_THREADS := $(SYNTH_THREADS)
$(SYNTH_RUNS): export FILL_ENTRIES := $(FILL_ENTRIES)
$(SYNTH_RUNS): export SIGNOFF_SDC_DIR := $(SIGNOFF_SDC_DIR)
$(SYNTH_DIR)/girvan_zc.v: $(RTL_FILES) $(FUNC_SDC) $(SDC_BUDGETS) tools/synth.tcl $(SYNTH_DIR)/fill_entries
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_EXE) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@awk '$$3 ~ /_ASAP7_75t_/ { split($$3, name, "_ASAP7_75t_"); count[name[2]] += $$1; total += $$1 } \
	  END { for (vt in count) printf "%s %d %.1f%%\n", vt, count[vt], 100 * count[vt] / total }' \
	  $(SYNTH_DIR)/girvan_zc.cells.txt | sort > $(SYNTH_DIR)/girvan_zc.vt.txt

# cells of each unit
# a second synthesis keeps the border of every module, and its sum must stay within
# UNIT_CELLS_LIMIT_PCT of the flat netlist's count. the flat netlist is left as it is. the kept
# borders stop some merging across units, which reached +1.09% for the grade at 800 ps
UNIT_CELLS_LIMIT_PCT ?= 1.5

$(UNIT_DIR)/girvan_zc.json: export SYNTH_DIR := $(UNIT_DIR)
$(UNIT_DIR)/girvan_zc.json: $(RTL_FILES) $(FUNC_SDC) $(SDC_BUDGETS) tools/synth.tcl tools/unit_cells.tcl $(SYNTH_DIR)/fill_entries
	rm -rf $(UNIT_DIR)
	mkdir -p $(UNIT_DIR)
	$(SYNTH_EXE) tools/unit_cells.tcl > $(UNIT_DIR)/synth.log 2>&1 || { tail -30 $(UNIT_DIR)/synth.log; exit 1; }
	rm -rf $(UNIT_DIR)/stages
	@grep -h 'FLOW-040' $(UNIT_DIR)/synth.log

$(SYNTH_DIR)/girvan_zc.units.txt: $(UNIT_DIR)/girvan_zc.json $(SYNTH_DIR)/girvan_zc.v tools/unit_cells.py
	rm -f $@
	python3 tools/unit_cells.py $< $(UNIT_DIR)/register_types.txt $(UNIT_DIR)/girvan_zc.results.txt \
	  $(SYNTH_DIR)/girvan_zc.results.txt $(UNIT_CELLS_LIMIT_PCT) $@

.PHONY: unit-cells
unit-cells: $(SYNTH_DIR)/girvan_zc.units.txt

# equivalence
# the checker refuses inputs in its working folder and paths through links, so it runs in the real
# folder with its inputs one level down. Scan outputs are compared on neither side, because the chains
# are stitched only after placement.
EQUIV_DIR := $(CONFIG_BUILD)/equiv
EQUIV_NETLIST ?= $(NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_BUDGET_S ?= 3600
EQUIV_THREADS ?= 1
quote_list = $(subst $() ,$(comma) ,$(foreach item,$(1),'$(item)'))
comma := ,

EQUIV_JOB = \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: 'girvan_zc'" \
  "verilog_design2_top: 'girvan_zc'" \
  "liberty_files: [$(call quote_list,$(SLOW_CELL_LIBS) $(MACRO_LIBS))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk', 'ring_clk']" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "budget_wall_s: $(EQUIV_BUDGET_S)" \
  "threads: $(EQUIV_THREADS)" \
  "report_json: report.json" \
  "log_file: equiv.log"

# hints for the proof of the second revision's layout
# the layout keeps the names of the base's synthesis, so the stages of that synthesis, edited by the
# arbiter change, guide the proof of the changed layout against the patched sources
ECO_BASE_STAGES ?= $(SYNTH_DIR)/stages
ECO_HINTS := build/eco/hints

$(SYNTH_DIR)/stages/hints.lec: $(SYNTH_DIR)/girvan_zc.v
	@test -f $@

$(ECO_HINTS)/hints.lec: $(ECO_BASE_STAGES)/hints.lec tools/eco_hints.py
	rm -rf $(ECO_HINTS)
	python3 tools/eco_hints.py $(ECO_BASE_STAGES) $(ECO_HINTS)

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_EXE) ref --top girvan_zc -G FILL_ENTRIES=$(FILL_ENTRIES) $(addprefix --lib ,$(SLOW_CELL_LIBS) $(MACRO_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	perl -0pe 's/(module girvan_zc\s*\([^;]*?)\bscan_out\s*,\s*/$$1/s; s/(module girvan_zc\s*\([^;]*?),\s*scan_out\s*\)/$$1)/s; s/^(\s*)output\s+(\[31:0\]\s+)?scan_out;/$$1wire $$2scan_out;/m' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	printf '%s\n' $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml > result.txt 2>&1; \
	  status=$$?; tail -3 result.txt; exit $$status

# simulation
BENCH_TOP ?= girvan_zc_tb
BENCH_MODELS ?= tb/models/fakeram_256x128.v tb/models/fakeram_32x46.v tb/models/ICGx1_ASAP7_75t_R.v tb/models/ICGx1_ASAP7_75t_SL.v
BENCH_FILES ?= tb/zc_model.sv tb/zc_memory.sv tb/girvan_zc_tb.sv
# internal checks name signals of the RTL, so netlist runs leave them out
RTL_CHECKS ?= tb/zc_peek.sv
TEST ?= random
SEED ?= 1
SIM_THREADS ?= 1

# SIM_EXTRA adds RTL-only files (the fill trace) and SIM_ARGS adds plusargs
SIM_EXTRA ?=
SIM_ARGS ?=

# the main bench's entry count, given to the design in RTL runs and matched to the netlist in netlist runs.
# a bench without that parameter clears both lists.
BENCH_PARAMETERS ?= FILL_ENTRIES=$(FILL_ENTRIES)
BENCH_DEFINES ?= ZC_RTL_ENTRIES

sim:
	$(SIM_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps --top $(BENCH_TOP) --seed $(SEED) \
	  $(addprefix -G ,$(BENCH_PARAMETERS)) $(addprefix +define+,$(BENCH_DEFINES)) \
	  $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) $(RTL_CHECKS) $(SIM_EXTRA) +test=$(TEST) +seed=$(SEED) $(SIM_ARGS)

# the cell models carry no clock gate, so the bench's own model of the kit gate stands in
$(SYNTH_DIR)/cell_models.v: $(SLOW_CELL_LIBS)
	@mkdir -p $(@D)
	$(SYNTH_EXE) models $(addprefix --lib ,$(SLOW_CELL_LIBS)) -o $@

sim-netlist: $(NETLIST) $(SYNTH_DIR)/cell_models.v
	$(SIM_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps --top $(BENCH_TOP) --seed $(SEED) -nospecify \
	  $(addprefix -G ,$(BENCH_PARAMETERS)) $(BENCH_MODELS) $(SYNTH_DIR)/cell_models.v $(NETLIST) $(BENCH_FILES) +test=$(TEST) +seed=$(SEED)

.PHONY: synth equiv sim sim-netlist tools-always
synth: $(NETLIST)
tools-always:

# the team's tools must be on the path
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_EXE) $(EQUIV_EXE) $(SIM_EXE) laypnr; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; \
	done

# four-state check that no control output is unknown after reset, on the RTL and on a netlist
XCHECK_NETLIST ?= $(NETLIST)

xcheck:
	$(SIM_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps --top xcheck_tb --seed 1 \
	  $(BENCH_MODELS) $(RTL_FILES) tb/xcheck_tb.sv $(XCHECK_ARGS)

xcheck-netlist: $(XCHECK_NETLIST) $(SYNTH_DIR)/cell_models.v
	$(SIM_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps --top xcheck_tb --seed 1 -nospecify \
	  $(BENCH_MODELS) $(SYNTH_DIR)/cell_models.v $(XCHECK_NETLIST) tb/xcheck_tb.sv $(XCHECK_ARGS)

.PHONY: xcheck xcheck-netlist

# scan shift through every chain of a netlist, in shift mode, from the flow's chain report
SCAN_NETLIST ?= $(FINAL)/girvan_zc.v
SCAN_CHAINS ?= $(FINAL)/scan_chains.txt
SCAN_DIR := $(CONFIG_BUILD)/scan

$(SCAN_DIR)/scan_chains.svh: $(SCAN_CHAINS) scripts/scan_chains_header.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains_header.py $(SCAN_CHAINS) $@

SCAN_SIM = $(SIM_EXE) sim --threads 2 --build-threads 2 --timescale 1ns/1ps --top scan_shift_tb --seed 1 -nospecify \
  +incdir+$(SCAN_DIR) $(BENCH_MODELS) $(SYNTH_DIR)/cell_models.v

scan-shift: $(SCAN_DIR)/scan_chains.svh $(SCAN_NETLIST) $(SYNTH_DIR)/cell_models.v
	$(SCAN_SIM) $(SCAN_NETLIST) tb/scan_shift_tb.sv

# the same shift with the first scan input of the netlist tied low must fail. with SCAN_BREAK, the
# scan inputs of the instances whose names match it are tied low instead.
# the sed scripts hold parentheses, so they are chosen by a conditional and not inside a function
SCAN_BREAK ?=
ifeq ($(SCAN_BREAK),)
SCAN_BREAK_SED = '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/'
else
SCAN_BREAK_SED = '/$(SCAN_BREAK)/,/\.SI(/ s/\.SI([^)]*)/.SI(1'"'"'b0)/'
endif

scan-shift-broken: $(SCAN_DIR)/scan_chains.svh $(SCAN_NETLIST) $(SYNTH_DIR)/cell_models.v
	sed $(SCAN_BREAK_SED) $(SCAN_NETLIST) > $(SCAN_DIR)/broken.v
	@cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/broken.v && { echo "no scan input was tied low" >&2; exit 1; } || true
	! $(SCAN_SIM) $(SCAN_DIR)/broken.v tb/scan_shift_tb.sv > $(SCAN_DIR)/broken.log 2>&1
	@grep "SCAN SHIFT FAIL" $(SCAN_DIR)/broken.log

.PHONY: scan-shift scan-shift-broken

# the change order's cone of one pair for the metal-only revision, mapped onto the spare gate types alone,
# which flow/config.mk lists
CONE_DIR := build/eco_metal/cone

$(CONE_DIR)/cone.v: export CONE_SETTINGS = flow/config.mk
$(CONE_DIR)/cone.v: export CONE_LIBS = $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
$(CONE_DIR)/cone.v: export CONE_RTL = eco/zc_arbiter_change.sv
$(CONE_DIR)/cone.v: export CONE_SDC = eco/zc_arbiter_change.sdc
$(CONE_DIR)/cone.v: export CONE_DIR := $(CONE_DIR)
$(CONE_DIR)/cone.v: eco/zc_arbiter_change.sv eco/zc_arbiter_change.sdc tools/cone_synth.tcl flow/config.mk
	@mkdir -p $(@D)
	$(SYNTH_EXE) tools/cone_synth.tcl > $(CONE_DIR)/cone.log 2>&1 || { tail -20 $(CONE_DIR)/cone.log; exit 1; }
	@grep -h 'FLOW-040' $(CONE_DIR)/cone.log
