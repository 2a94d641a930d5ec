# the fill engine's own bench, one simulation a case, through the simulation target
FILL_CASES := hand_over_read_valid hand_over_read_missing hand_over_write behind_follow behind_chain refetch \
  recompress_slot recompress_victim pinned_set dropped_sector_refetch last_merge_refused request_from_s2 reset_clk \
  reset_ring drop_chosen no_live_stream fill_random
FILL_BENCH_FILES := tests/fill/zc_fill_window_pkg.sv tb/zc_model.sv tb/zc_memory.sv tests/fill/zc_fill_tb.sv
FILL_CHECKS := tests/fill/zc_fill_checks.sv
FILL_LOGS := build/fill

# plusargs for every case, such as +trace_from=N
FILL_ARGS ?=

# a case fails on a non-zero exit and also when its log lacks the pass line
.PHONY: fill-bench
fill-bench:
	@mkdir -p $(FILL_LOGS)
	@status=0; \
	for test in $(FILL_CASES); do \
	  if $(MAKE) --no-print-directory sim BENCH_TOP=zc_fill_tb BENCH_FILES="$(FILL_BENCH_FILES)" BENCH_PARAMETERS= \
	      BENCH_DEFINES= RTL_CHECKS=$(FILL_CHECKS) SIM_EXTRA= SIM_ARGS="$(FILL_ARGS)" TEST=$$test > $(FILL_LOGS)/$$test.log 2>&1 \
	    && grep -q '^BENCH PASS' $(FILL_LOGS)/$$test.log; then \
	    echo "$$test: pass"; \
	  else \
	    echo "$$test: FAIL (log in $(FILL_LOGS)/$$test.log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
