# fill turnaround of a directed run, in steps from an entry's last return to its next fill request
# without TRACE_FROM the summary covers the bench's own window and no cycle lines are printed
TRACE_TEST ?= miss_returns
TRACE_FROM ?=
TRACE_TO ?=
TRACE_DIR := build/trace
TRACE_LOG := $(TRACE_DIR)/$(TRACE_TEST)$(if $(TRACE_FROM),_$(TRACE_FROM)).log
TRACE_ARGS := +fill_trace_summary $(if $(TRACE_FROM),+fill_trace_from=$(TRACE_FROM)) $(if $(TRACE_TO),+fill_trace_to=$(TRACE_TO))

.PHONY: fill-trace
fill-trace:
	@mkdir -p $(TRACE_DIR)
	$(MAKE) --no-print-directory sim TEST=$(TRACE_TEST) SIM_EXTRA=tests/trace/zc_fill_trace.sv \
	  SIM_ARGS='$(TRACE_ARGS)' > $(TRACE_LOG) 2>&1 || { tail -20 $(TRACE_LOG); exit 1; }
	@grep -h '^miss \|^FIGURE' $(TRACE_LOG) || true
	@grep -q '^FILL TRACE SUMMARY' $(TRACE_LOG) || { grep -h '^FILL TRACE' $(TRACE_LOG); \
	  echo "no fill trace summary in $(TRACE_LOG)" >&2; exit 1; }
	@sed -n '/^FILL TRACE SUMMARY/,/^FILL TRACE an entry/p' $(TRACE_LOG)
