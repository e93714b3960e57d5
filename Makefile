# ===========================================================================
# Makefile : build, test and sign-off targets of sas_beamformer
# ===========================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/sas_beamformer.toml
THREADS ?= 4

.PHONY: all vectors vectors-check model-test bench mutants coverage ci signoff clean

all: place

# ---------------------------------------------------------------------------
# Reference model and test cases
# ---------------------------------------------------------------------------
LANES ?= 2

vectors:
	$(PYTHON) model/make_cases.py --lanes $(LANES)

# The committed cases must equal what the model writes now
vectors-check:
	rm -rf build/cases
	$(PYTHON) model/make_cases.py --lanes $(LANES) --out build/cases >/dev/null
	diff -r tests/cases build/cases

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# ---------------------------------------------------------------------------
# Testbench through signoff
# ---------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants

coverage:
	signoff run $(CONFIG) --only lock,design,bench,coverage

# ---------------------------------------------------------------------------
# Landing checks (CI)
# ---------------------------------------------------------------------------
ci:
	scripts/run_ci.sh

# ---------------------------------------------------------------------------
# Implementation flow
# ---------------------------------------------------------------------------
include flow/flow.mk
include flow/handoff.mk
include flow/checks.mk
include flow/eco.mk
include flow/signoff.mk

clean:
	rm -rf build/flow build/signoff build/handoff build/eco
