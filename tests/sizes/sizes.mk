# the bench's cases of hit streams, of recompressed victims and of narrowed writebacks, at the smallest and
# the largest entry count and in both revisions, one simulation each through the simulation targets
SIZE_CASES := hit_stream recompress narrowing
SIZE_ENTRIES := 4 12
SIZE_LOGS := build/sizes
SIZE_TARGET_base := sim
SIZE_TARGET_eco := eco-sim

# a case fails on a non-zero exit and also when its log lacks the pass line
.PHONY: bench-sizes
bench-sizes:
	@mkdir -p $(SIZE_LOGS)
	@status=0; \
	for revision in base eco; do \
	  for entries in $(SIZE_ENTRIES); do \
	    for test in $(SIZE_CASES); do \
	      log=$(SIZE_LOGS)/$$revision-$$test-$$entries.log; \
	      target=$$(test $$revision = base && echo $(SIZE_TARGET_base) || echo $(SIZE_TARGET_eco)); \
	      start=$$(date +%s%N); \
	      if $(MAKE) --no-print-directory $$target TEST=$$test FILL_ENTRIES=$$entries > $$log 2>&1 \
	        && grep -q '^BENCH PASS' $$log; then \
	        verdict=pass; \
	      else \
	        verdict="FAIL (log in $$log)"; \
	        status=1; \
	      fi; \
	      echo "$$revision $$test, $$entries entries: $$verdict, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	    done; \
	  done; \
	done; \
	exit $$status
