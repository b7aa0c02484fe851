# ============================================================================
# Makefile
# Line coverage of the top-level testbench
# ============================================================================

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CASES ?= COVERAGE_CASES
JOBS  ?= 3

.PHONY: check clean

check:
	python3 $(ROOT)/tb/coverage/run_coverage.py --out $(ROOT)/build/coverage \
	  --cases "$(CASES)" --jobs $(JOBS)

clean:
	rm -rf $(ROOT)/build/coverage
