.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include model/Makefile.inc

SIGNOFF_CONFIG := signoff/girvan_zc.toml
SIGNOFF_JOBS ?= 8

# early sign-off of the placed design
.PHONY: early
early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early build/flow/girvan_zc.placed.def --out build/signoff/early -j $(SIGNOFF_JOBS)

# checks of every landing
# the function group needs only the sources; the flow then runs through global placement, the placed
# netlist is proved equal to the RTL, and the placed design's constraints and taps are judged early.
.PHONY: ci ci-function
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

ci: ci-function ci-flow ci-equiv early

# the project's own checks of targets that the sign-off command does not measure
VT_NETLIST ?= $(NETLIST)
SLVT_LIMIT_PCT := 32

.PHONY: check-vt
check-vt: $(VT_NETLIST)
	python3 scripts/check_vt_share.py $(VT_NETLIST) $(SLVT_LIMIT_PCT)

# feed points of the static drop analysis, from the bump array over the routed grid
.PHONY: sources
sources: $(RESULTS)/6_final.odb flow/bump_sources.tcl
	$(call RUN, flow/bump_sources.tcl, FLOW_STAGE=6_final FLOW_SOURCES=$(CURDIR)/signoff/girvan_zc.sources.toml)
