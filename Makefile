.DEFAULT_GOAL := place

# the configuration that this make builds: base, the 1.125 GHz release, or 1g25, the 1.25 GHz grade of the
# same RTL, outline, pins and macro places. the grade's build lies beside the base's, and its layout is a
# flow variant of its own.
ZC_CONFIG ?= base
export ZC_CONFIG
ifeq ($(ZC_CONFIG),base)
CONFIG_BUILD := build
CONFIG_SUFFIX :=
else
CONFIG_BUILD := build/$(ZC_CONFIG)
CONFIG_SUFFIX := _$(ZC_CONFIG)
endif

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include flow/eco_metal.mk
include model/Makefile.inc
include eco/eco.mk
include tests/trace/trace.mk
include tests/fill/fill.mk
include tests/sizes/sizes.mk

SIGNOFF_CONFIG := signoff/girvan_zc$(CONFIG_SUFFIX).toml
SIGNOFF_OUT := build/signoff/girvan_zc$(CONFIG_SUFFIX)
SIGNOFF_JOBS ?= 6
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=

# the grade's design description, the base's with the main clock at its period
GRADE_PERIOD_NS_1g25 := 0.8
CONFIG_DESIGN := $(if $(CONFIG_SUFFIX),$(CONFIG_BUILD)/design.json)

$(CONFIG_BUILD)/design.json: design.json scripts/config_design.py
	@mkdir -p $(@D)
	python3 scripts/config_design.py $< $@ $(GRADE_PERIOD_NS_$(ZC_CONFIG))

# early sign-off of the placed design
.PHONY: early
early: ci-flow $(CONFIG_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early$(CONFIG_SUFFIX) -j $(SIGNOFF_JOBS)

# checks of every landing
# the function groups need only the sources, and the proof and the early sign-off wait for the flow of
# their configuration. the parts run four at a time, and their threads are pinned so that together they
# fit the 15 cores: six for the base's function groups, the longest part, and three for each other part.
CI_JOBS := 4
CI_THREADS := 3
CI_FUNCTION_THREADS := 6
FUNCTION_JOBS ?= $(SIGNOFF_JOBS)

# the grade has the base's RTL, so coverage and mutants are judged on the base alone
FUNCTION_GROUPS_base := lock,design,bench,coverage,mutants
FUNCTION_GROUPS_1g25 := lock,design,bench

.PHONY: ci ci-parts ci-function ci-1g25
ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) -k --output-sync=target SIGNOFF_JOBS=$(CI_THREADS) \
	  SYNTH_THREADS=$(CI_THREADS) NUM_CORES=$(CI_THREADS) FUNCTION_JOBS=$(CI_FUNCTION_THREADS) ci-parts

ci-parts: ci-function ci-flow ci-equiv early ci-1g25 fill-bench bench-sizes

ci-function: $(CONFIG_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_GROUPS_$(ZC_CONFIG)) --out build/signoff/function$(CONFIG_SUFFIX) \
	  -j $(FUNCTION_JOBS)

ci-1g25:
	$(MAKE) --no-print-directory ZC_CONFIG=1g25 FUNCTION_JOBS=$(SIGNOFF_JOBS) ci-function ci-flow early

# the project's own checks of targets that the sign-off command does not measure
VT_NETLIST ?= $(NETLIST)
SLVT_LIMIT_PCT := 32

.PHONY: check-vt
check-vt: $(VT_NETLIST)
	python3 scripts/check_vt_share.py $(VT_NETLIST) $(SLVT_LIMIT_PCT)

# clock arrival at the registers behind each port group, one corner a session
# the port budgets count from the mean arrival, so every port register must stay near it
PORT_SKEW_LIMIT_PS ?= 30

$(REPORTS)/6_final.port_clocks.%.txt: $(RESULTS)/6_final.odb flow/port_clocks.tcl $(FUNC_SDC)
	$(call RUN, flow/port_clocks.tcl, FLOW_STAGE=6_final FLOW_CORNER=$* FLOW_SDC=$(abspath $(FUNC_SDC)) \
	  FLOW_REPORT=$@ PORT_SKEW_LIMIT_PS=$(PORT_SKEW_LIMIT_PS))

.PHONY: port-clocks
port-clocks: $(REPORTS)/6_final.port_clocks.slow.txt $(REPORTS)/6_final.port_clocks.fast.txt
	@cat $^

# the final netlist in the reset check, the scan shift and the threshold count
.PHONY: own-checks
own-checks: final
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(FINAL)/girvan_zc.v
	$(MAKE) --no-print-directory scan-shift scan-shift-broken SCAN_NETLIST=$(FINAL)/girvan_zc.v SCAN_CHAINS=$(FINAL)/scan_chains.txt
	$(MAKE) --no-print-directory check-vt VT_NETLIST=$(FINAL)/girvan_zc.v
	$(MAKE) --no-print-directory port-clocks

# the whole sign-off from a clean checkout: the base's layout to GDS, the sign-off command and the own
# checks, the 1.25 GHz grade's layout with the same, then the two forms of the change on the base's final
# database, each with its sign-off, its proof against the patched RTL and the same own checks
ECO_SIGNOFF_CONFIG := signoff/girvan_zc_eco.toml
METAL_SIGNOFF_CONFIG := signoff/girvan_zc_eco_metal.toml

# the four configurations are judged two at a time, since three side by side can run out of memory
SIGNOFF_PARALLEL ?= 2

.PHONY: signoff signoff-all signoff-config signoff-base signoff-1g25 signoff-eco signoff-eco-metal
signoff:
	$(MAKE) --no-print-directory -j$(SIGNOFF_PARALLEL) -k signoff-all

signoff-all: signoff-base signoff-1g25 signoff-eco signoff-eco-metal

signoff-config: layout $(SYNTH_DIR)/cell_models.v $(CONFIG_DESIGN)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-base: signoff-config

# the grade's frozen footprint is judged against the base's final layout
signoff-1g25: $(FINAL)/girvan_zc.def
	$(MAKE) --no-print-directory ZC_CONFIG=1g25 signoff-config

# the grade's hand-off views
.PHONY: handoff-1g25
handoff-1g25:
	$(MAKE) --no-print-directory ZC_CONFIG=1g25 views

handoff: handoff-1g25

signoff-eco: eco eco-synth eco-src $(FINAL)/girvan_zc.def $(SYNTH_DIR)/cell_models.v
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) --out build/signoff/girvan_zc_eco -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

signoff-eco-metal: eco-metal eco-synth eco-src $(FINAL)/girvan_zc.def $(SYNTH_DIR)/cell_models.v
	status=0; \
	signoff run $(METAL_SIGNOFF_CONFIG) --out build/signoff/girvan_zc_eco_metal -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-metal-equiv || status=1; \
	$(MAKE) --no-print-directory eco-metal-own-checks || status=1; \
	exit $$status

# the own checks on a revision's layout
# the broken-chain copy ties low the scan inputs of the flops that the change put into the chains, so the
# chains that gained them must fail the shift. the template takes the target prefix, the flow variant,
# the final folder and the instance pattern of those flops.
define revision_checks
$(FLOW_WORK)/reports/asap7/girvan_zc/$(2)/6_final.port_clocks.%.txt: $(FLOW_WORK)/results/asap7/girvan_zc/$(2)/6_final.odb \
  flow/port_clocks.tcl $(FUNC_SDC)
	$$(call RUN, flow/port_clocks.tcl, FLOW_VARIANT=$(2) FLOW_STAGE=6_final FLOW_CORNER=$$* \
	  FLOW_SDC=$$(abspath $$(FUNC_SDC)) FLOW_REPORT=$$@ PORT_SKEW_LIMIT_PS=$$(PORT_SKEW_LIMIT_PS))

.PHONY: $(1)-port-clocks $(1)-own-checks
$(1)-port-clocks: $(foreach corner,slow fast,$(FLOW_WORK)/reports/asap7/girvan_zc/$(2)/6_final.port_clocks.$(corner).txt)
	@cat $$^

$(1)-own-checks: $(1) eco-src
	$$(MAKE) --no-print-directory xcheck RTL_FILES="$$(ECO_RTL_FILES)"
	$$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(3)/girvan_zc.v
	$$(MAKE) --no-print-directory scan-shift scan-shift-broken SCAN_DIR=build/$(2)/scan SCAN_BREAK='$(4)' \
	  SCAN_NETLIST=$(3)/girvan_zc.v SCAN_CHAINS=$(3)/scan_chains.txt
	$$(MAKE) --no-print-directory check-vt VT_NETLIST=$(3)/girvan_zc.v
	$$(MAKE) --no-print-directory $(1)-port-clocks
endef

$(eval $(call revision_checks,eco,eco,$(ECO_FINAL),merge_refusals))
$(eval $(call revision_checks,eco-metal,eco_metal,$(METAL_FINAL),spare_arb[0-3][ab]_flop))

# feed points of the static drop analysis, from the bump array over the routed grid
.PHONY: sources
sources: $(RESULTS)/6_final.odb flow/bump_sources.tcl
	$(call RUN, flow/bump_sources.tcl, FLOW_STAGE=6_final FLOW_SOURCES=$(CURDIR)/signoff/girvan_zc.sources.toml)
