.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include model/Makefile.inc
include eco/eco.mk

SIGNOFF_CONFIG := signoff/girvan_zc.toml
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=

# early sign-off of the placed design
.PHONY: early
early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early build/flow/girvan_zc.placed.def --out build/signoff/early -j $(SIGNOFF_JOBS)

# checks of every landing
# the function group (coverage since the RTL freeze) needs only the sources; the flow then runs through global placement, the placed
# netlist is proved equal to the RTL, and the placed design's constraints and taps are judged early.
.PHONY: ci ci-function
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

ci: ci-function ci-flow ci-equiv early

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

# the whole sign-off from a clean checkout: layout to GDS, the sign-off command and the own checks,
# then the second revision's ECO on the base's final database, its sign-off and its proof
ECO_SIGNOFF_CONFIG := signoff/girvan_zc_eco.toml

# the two revisions are judged one after the other, or side by side with make -j2 -k signoff
.PHONY: signoff signoff-base signoff-eco
signoff: signoff-base signoff-eco

signoff-base: layout $(SYNTH_DIR)/cell_models.v
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/girvan_zc -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-eco: eco eco-synth eco-src $(FINAL)/girvan_zc.def $(SYNTH_DIR)/cell_models.v
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) --out build/signoff/girvan_zc_eco -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# the own checks on the second revision's layout
# the broken-chain copy ties low the scan inputs of the new count flops, so the chains that gained them
# must fail the shift
$(ECO_REPORTS)/6_final.port_clocks.%.txt: $(ECO_RESULTS)/6_final.odb flow/port_clocks.tcl $(FUNC_SDC)
	$(call RUN, flow/port_clocks.tcl, FLOW_VARIANT=eco FLOW_STAGE=6_final FLOW_CORNER=$* \
	  FLOW_SDC=$(abspath $(FUNC_SDC)) FLOW_REPORT=$@ PORT_SKEW_LIMIT_PS=$(PORT_SKEW_LIMIT_PS))

.PHONY: eco-port-clocks eco-own-checks
eco-port-clocks: $(ECO_REPORTS)/6_final.port_clocks.slow.txt $(ECO_REPORTS)/6_final.port_clocks.fast.txt
	@cat $^

eco-own-checks: eco eco-src
	$(MAKE) --no-print-directory xcheck RTL_FILES="$(ECO_RTL_FILES)"
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(ECO_FINAL)/girvan_zc.v
	$(MAKE) --no-print-directory scan-shift scan-shift-broken SCAN_DIR=build/eco/scan SCAN_BREAK=merge_refusals \
	  SCAN_NETLIST=$(ECO_FINAL)/girvan_zc.v SCAN_CHAINS=$(ECO_FINAL)/scan_chains.txt
	$(MAKE) --no-print-directory check-vt VT_NETLIST=$(ECO_FINAL)/girvan_zc.v
	$(MAKE) --no-print-directory eco-port-clocks

# feed points of the static drop analysis, from the bump array over the routed grid
.PHONY: sources
sources: $(RESULTS)/6_final.odb flow/bump_sources.tcl
	$(call RUN, flow/bump_sources.tcl, FLOW_STAGE=6_final FLOW_SOURCES=$(CURDIR)/signoff/girvan_zc.sources.toml)
