# second revision girvan_zc_eco: the base sources with the change order's patch, in a copy under build/eco/src
ECO_PATCH := eco/girvan_zc_eco.patch
ECO_SRC := build/eco/src
ECO_COPIED := rtl tb design.json
ECO_INPUTS := $(ECO_PATCH) eco/design_json.py design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.v)

# checks of the pairs' arbiter, which name its registers and so run on the RTL only
ECO_RTL_CHECKS ?= $(RTL_CHECKS) tb/zc_arbiter_peek.sv

# The patch must apply without fuzz: a change to the lines around a hunk fails here, and the patch is
# then rebased by hand instead of landing in the wrong place.
ECO_PATCH_FLAGS := -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch

.PHONY: eco-check eco-src eco-sim
eco-check:
	@patch $(ECO_PATCH_FLAGS) --dry-run --silent < $(ECO_PATCH) || \
	  { echo "$(ECO_PATCH) no longer applies to rtl/ and tb/" >&2; exit 1; }
	@echo "$(ECO_PATCH) applies"

# the copy is patched in a folder of its own and moved into place only when every step passed
$(ECO_SRC)/design.json: $(ECO_INPUTS)
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r $(ECO_COPIED) $(ECO_SRC).new/
	patch $(ECO_PATCH_FLAGS) -d $(ECO_SRC).new < $(ECO_PATCH)
	python3 eco/design_json.py $(ECO_SRC).new $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

# one bench run on the patched RTL, with the same TEST and SEED as make sim
eco-sim: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory sim \
	  RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_FILES))" \
	  BENCH_MODELS="$(addprefix $(ECO_SRC)/,$(BENCH_MODELS))" \
	  BENCH_FILES="$(addprefix $(ECO_SRC)/,$(BENCH_FILES))" \
	  RTL_CHECKS="$(addprefix $(ECO_SRC)/,$(ECO_RTL_CHECKS))"
