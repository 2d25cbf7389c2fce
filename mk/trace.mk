# Trace match of the delivered RTL against the architectural RTL

# The architectural RTL is rtl/ with the files of tests/trace/arch in place of their namesakes.
TRACE_BUILD ?= build/trace
TRACE_FAULT_BUILD ?= build/trace_fault

.PHONY: trace trace-fault

# compare every port in every cycle under every bench run
trace:
	TRACE_BUILD=$(TRACE_BUILD) python3 tests/trace/trace_match.py

# plant a deliberate change in a copy of the RTL and expect a mismatch
trace-fault:
	rm -rf $(TRACE_FAULT_BUILD) && mkdir -p $(TRACE_FAULT_BUILD)
	cp -r rtl $(TRACE_FAULT_BUILD)/rtl
	cd $(TRACE_FAULT_BUILD) && patch -s -p1 < $(CURDIR)/tests/trace/changed_rtl.patch
	if CURRENT_RTL=$(TRACE_FAULT_BUILD)/rtl TRACE_BUILD=$(TRACE_FAULT_BUILD)/out \
		python3 tests/trace/trace_match.py > $(TRACE_FAULT_BUILD)/trace.log 2>&1; then \
		echo "trace-fault: the changed RTL was not caught"; exit 1; \
	else \
		grep -q MISMATCH $(TRACE_FAULT_BUILD)/trace.log && \
		awk '/MISMATCH/ { found = 1; print; next } found && /^  / { print; next } found { exit }' \
			$(TRACE_FAULT_BUILD)/trace.log && echo "trace-fault: caught"; \
	fi
