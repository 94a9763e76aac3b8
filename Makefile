SHELL := /bin/bash
CONFIG := signoff/whinchat_fbd.toml
CONFIG_B0 := signoff/whinchat_fbd_b0.toml
CONFIG_1GHZ := signoff/whinchat_fbd_1ghz.toml
CONFIG_W3 := signoff/whinchat_fbd_w3.toml
PYTHON ?= python3
SIGNOFF_CORES ?= 8

.PHONY: all vectors check-vectors bench bench-1ghz bench-w3 mutants coverage ci ci-function ci-flow ci-flow-w3 signoff signoff-command \
	signoff-command-b0 signoff-a0 signoff-b0 release clean

all: place

include Makefile.flow
include Makefile.checks

vectors:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_cases.py --grade --out tests/cases/1000ps
	$(PYTHON) model/gen_cases.py --ways 3 --out tests/cases/w3

CASES_CHECK ?= build/cases_check
check-vectors:
	rm -rf $(CASES_CHECK)
	mkdir -p $(CASES_CHECK)
	$(PYTHON) model/gen_cases.py --out $(CASES_CHECK)
	$(PYTHON) model/gen_cases.py --grade --out $(CASES_CHECK)/1000ps
	$(PYTHON) model/gen_cases.py --ways 3 --out $(CASES_CHECK)/w3
	diff -r -q --exclude=README.rst tests/cases $(CASES_CHECK)

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# the 1 GHz grade's bench, on its own RTL with the 1,000 ps vector set
bench-1ghz:
	signoff run $(CONFIG_1GHZ) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench_1ghz

# the three-way derivative's bench, on its own RTL with its own vector set
bench-w3:
	signoff run $(CONFIG_W3) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench_w3

mutants:
	signoff run $(CONFIG) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage

ci-function: check-vectors
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_function
	signoff run $(CONFIG_1GHZ) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_function_1ghz
	signoff run $(CONFIG_W3) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_function_w3

# A0's flow through placement and the derivative's side by side, each with its floorplan check
# and the early sign-off on its placed database
ci-flow:
	@mkdir -p $(W3_HOME); status=0; \
	$(MAKE) --no-print-directory ci-flow-w3 > $(W3_HOME)/ci_flow.log 2>&1 & w3=$$!; \
	$(MAKE) --no-print-directory place check-floorplan early || status=1; \
	wait $$w3 || { status=1; echo "ci-flow: the three-way derivative's part failed"; }; \
	cat $(W3_HOME)/ci_flow.log; \
	exit $$status

# a failed floorplan check passes here only as the miss that signoff/pending lists for it
ci-flow-w3: w3-place
	@log=$(W3_HOME)/ci_check_floorplan.log; \
	if $(MAKE) --no-print-directory check-floorplan $(W3) CHECK_DB=$(W3_HOME)/flow/detail_place.odb > $$log 2>&1; then \
	  cat $$log; \
	else \
	  cat $$log; $(PYTHON) scripts/listed_miss.py w3-check-floorplan $$log --verdict check-floorplan: || exit 1; \
	fi
	$(MAKE) --no-print-directory w3-check-outline W3_CHECK_DB=$(W3_HOME)/flow/detail_place.odb
	$(MAKE) --no-print-directory w3-early EARLY_OUT=build/signoff/early_w3

ci:
	@pass=0; fail=0; \
	for target in ci-function ci-flow; do \
	  if $(MAKE) --no-print-directory $$target; then pass=$$((pass + 1)); echo "ci: $$target passed"; \
	  else fail=$$((fail + 1)); echo "ci: $$target failed"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# every result from the sources to GDS, A0 and then B0 by the ECO, then the sign-off command on both,
# the project's own checks, the floorplan check and the ECO check, and the hand-off views of both.
# A0's sign-off and checks run beside the ECO, and B0's beside A0's views, each into a log of its own.
# The 1 GHz grade's chain (1ghz-signoff) and the three-way derivative's (w3-signoff) run beside all of
# it, each into a log of its own. Every session holds its pinned thread count in the pool of
# Makefile.flow, so that together they use no more threads than the machine has cores.
SIGNOFF_LOGS := build/signoff/logs

signoff:
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) --no-print-directory 1ghz-signoff > $(SIGNOFF_LOGS)/1ghz.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory w3-signoff > $(SIGNOFF_LOGS)/w3.log 2>&1 & derivative=$$!; \
	$(MAKE) --no-print-directory final || status=1; \
	if [ $$status -eq 0 ]; then \
	  $(MAKE) --no-print-directory signoff-a0 > $(SIGNOFF_LOGS)/a0.log 2>&1 & a0=$$!; \
	  $(MAKE) --no-print-directory eco > $(SIGNOFF_LOGS)/eco.log 2>&1 || status=1; \
	  wait $$a0 || status=1; \
	  cat $(SIGNOFF_LOGS)/eco.log $(SIGNOFF_LOGS)/a0.log; \
	  if [ $$status -eq 0 ]; then \
	    $(MAKE) --no-print-directory views-a0 > $(SIGNOFF_LOGS)/views_a0.log 2>&1 & views=$$!; \
	    $(MAKE) --no-print-directory signoff-b0 > $(SIGNOFF_LOGS)/b0.log 2>&1 || status=1; \
	    wait $$views || status=1; \
	    cat $(SIGNOFF_LOGS)/b0.log $(SIGNOFF_LOGS)/views_a0.log; \
	    $(MAKE) --no-print-directory views || status=1; \
	  fi; \
	fi; \
	wait $$grade || { status=1; echo "signoff: the 1 GHz grade's chain failed"; }; \
	wait $$derivative || { status=1; echo "signoff: the three-way derivative's chain failed"; }; \
	cat $(SIGNOFF_LOGS)/1ghz.log $(SIGNOFF_LOGS)/w3.log; \
	echo "signoff: make signoff ended with status $$status"; \
	exit $$status

# A0: the command, the own checks and the floorplan check on the final database
signoff-a0:
	@status=0; \
	$(MAKE) --no-print-directory signoff-command SIGNOFF_CORES=3 || status=1; \
	$(MAKE) --no-print-directory checks CHECKS_DB=build/flow/final.odb CHECKS_REVISION=a0 || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=build/flow/final.odb || status=1; \
	exit $$status

# B0: the same at 10 ps of hold uncertainty and 160 ps of transition, and the ECO check
signoff-b0: eco
	@status=0; \
	$(MAKE) --no-print-directory signoff-command-b0 || status=1; \
	$(MAKE) --no-print-directory checks CHECKS_DB=build/eco/final.odb CHECKS_REVISION=b0 || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=build/eco/final.odb || status=1; \
	$(MAKE) --no-print-directory check-eco || status=1; \
	exit $$status

signoff-command:
	$(call pool,$(SIGNOFF_CORES),signoff-a0) signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/full

signoff-command-b0:
	$(call pool,$(SIGNOFF_CORES),signoff-b0) signoff run $(CONFIG_B0) -j $(SIGNOFF_CORES) --out build/signoff/b0

# the release bars on A0, B0 and the 1 GHz grade, once make signoff has built them, side by side
# with RELEASE_CORES each
RELEASE_CORES ?= 5
release:
	@mkdir -p build/signoff; status=0; \
	$(call pool,$(RELEASE_CORES),release-a0) signoff run $(CONFIG) --release -j $(RELEASE_CORES) \
	  --out build/signoff/release_a0 > build/signoff/release_a0.log 2>&1 & a0=$$!; \
	$(call pool,$(RELEASE_CORES),release-b0) signoff run $(CONFIG_B0) --release -j $(RELEASE_CORES) \
	  --out build/signoff/release_b0 > build/signoff/release_b0.log 2>&1 & b0=$$!; \
	$(call pool,$(RELEASE_CORES),release-1ghz) signoff run $(CONFIG_1GHZ) -D build=$(GRADE_1GHZ_HOME) --release \
	  -j $(RELEASE_CORES) --out build/signoff/release_1ghz > build/signoff/release_1ghz.log 2>&1 & grade=$$!; \
	wait $$a0 || status=1; wait $$b0 || status=1; wait $$grade || status=1; \
	cat build/signoff/release_a0.log build/signoff/release_b0.log build/signoff/release_1ghz.log; \
	exit $$status

clean:
	rm -rf build/signoff build/flow build/eco build/orfs build/cases_check build/checks build/views build/1ghz \
		build/w3 build/threads
