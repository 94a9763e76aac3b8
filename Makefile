SHELL := /bin/bash
CONFIG := signoff/whinchat_fbd.toml
PYTHON ?= python3
SIGNOFF_CORES ?= 8

.PHONY: all vectors check-vectors bench mutants coverage ci ci-function ci-flow signoff signoff-command clean

all: place

include Makefile.flow
include Makefile.checks

vectors:
	$(PYTHON) model/gen_cases.py

check-vectors:
	rm -rf build/cases_check
	mkdir -p build/cases_check
	$(PYTHON) model/gen_cases.py --out build/cases_check
	diff -r -q --exclude=README.rst tests/cases build/cases_check

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage

ci-function: check-vectors
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_function

ci-flow: place check-floorplan early

ci:
	@pass=0; fail=0; \
	for target in ci-function ci-flow; do \
	  if $(MAKE) --no-print-directory $$target; then pass=$$((pass + 1)); echo "ci: $$target passed"; \
	  else fail=$$((fail + 1)); echo "ci: $$target failed"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# every result from the sources to GDS, then the sign-off command, the project's own checks and the hand-off views
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory checks CHECKS_DB=build/flow/final.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=build/flow/final.odb || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

signoff-command:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/full

clean:
	rm -rf build/signoff build/flow build/orfs build/cases_check
