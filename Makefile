# ---------------------------------------------------------------------------
# Makefile : build, test and sign-off entry points
# ---------------------------------------------------------------------------

SHELL        := /bin/bash
PYTHON       ?= python3
SIGNOFF      ?= signoff
CONFIG       := signoff/dbf.toml
JOBS         ?= 8

.PHONY: all test model-test unit bench early ci signoff cases clean-signoff

all: test

# Reference model self-checks
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Regenerate the committed test cases from the model
cases:
	$(PYTHON) tests/gen_cases.py

# Unit benches
unit:
	@set -e; for script in tb/unit/run_*.sh; do echo "== $$script"; bash $$script; done

# Sign-off bench on the RTL, with coverage and mutants
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/bench

# Flow stages (synthesis, floorplan, power grid, placement)
include flow/flow.mk

# Constraints and taps on the detailed placement with its scan chains
EARLY_ODB ?= $(PLACED_ODB)

early: $(EARLY_ODB) $(FLOW_BUILD)/3_2_constraints.ok
	$(SIGNOFF) run $(CONFIG) --early $(EARLY_ODB) --out build/signoff/early

# What CI runs on every landing
ci: model-test unit bench early check-floorplan

# Whole sign-off, outside CI
signoff:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS)
