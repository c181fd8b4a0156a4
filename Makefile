# ---------------------------------------------------------------------------
# Makefile : build, test and sign-off entry points
# ---------------------------------------------------------------------------

SHELL        := /bin/bash
PYTHON       ?= python3
SIGNOFF      ?= signoff
CONFIG       := signoff/dbf.toml
JOBS         ?= 8

.PHONY: all test model-test unit bench four-state scan-flush early ci signoff views cases clean-signoff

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

# Four-state simulation of the RTL: no control output unknown after reset
four-state:
	bash tb/four_state/run.sh

# Scan shift through every chain of a layout database
SCAN_ODB ?= $(FLOW_BUILD)/6_final.odb

scan-flush:
	bash tb/scan/run.sh $(SCAN_ODB)

# Sign-off bench on the RTL, with coverage and mutants
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/bench

# Port rates of the one- and two-lane builds, outside CI. RATES_ARGS can
# narrow the matrix (see scripts/rates.py --help).
RATES_DIR  ?= build/rates
RATES_ARGS ?=

.PHONY: rates
rates:
	$(PYTHON) scripts/rates.py --out $(RATES_DIR) $(RATES_ARGS)

# Flow stages (synthesis, floorplan, power grid, placement)
include flow/flow.mk

# Constraints and taps on the detailed placement with its scan chains
EARLY_ODB ?= $(PLACED_ODB)

early: $(EARLY_ODB) $(FLOW_BUILD)/3_2_constraints.ok
	$(SIGNOFF) run $(CONFIG) --early $(EARLY_ODB) --out build/signoff/early

# What CI runs on every landing
ci: model-test unit four-state bench early check-floorplan

# Whole sign-off from the final layout, then the project's own checks,
# outside CI. The views come first, since the command compares the
# committed ones with them, and the own checks run whatever its verdict.
signoff: $(FINAL_GDS) $(FINAL_NETLIST)
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --record || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# ===========================================================================
# Own checks on the final layout
# ===========================================================================

# What the sign-off command does not measure, after it has extracted the
# layout. Each script prints its own PASS, FAIL or FIGURES line.
SIGNOFF_OUT    ?= build/signoff/dbf
TT_SEQ_LIBERTY  = $(foreach vt,$(FLOW_VT),$(FLOW_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
OWN_RUN         = $(FLOW_ENV) $(OPENROAD) -exit -no_init -threads 2

.PHONY: own-checks
own-checks: $(SEQ_LIBERTY) $(SEQ_LIBERTY_FAST) $(TT_SEQ_LIBERTY)
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	@set -o pipefail; failed=0; \
	$(MAKE) --no-print-directory four-state || failed=1; \
	$(MAKE) --no-print-directory scan-flush SCAN_ODB=$(FINAL_ODB) || failed=1; \
	for script in check_layout report_bank_routes; do \
	  FLOW_INPUT=$(FINAL_ODB) $(OWN_RUN) scripts/$$script.tcl 2>&1 | tee $(FLOW_LOGS)/$$script.log \
	    || { echo "$$script: FAIL, see $(FLOW_LOGS)/$$script.log"; failed=1; }; \
	done; \
	for corner in SS TT FF; do \
	  spef=$(SIGNOFF_OUT)/parasitics/$$corner.spef; \
	  for mode in func shift; do \
	    FLOW_INPUT=$(FINAL_ODB) FLOW_SPEF=$$spef FLOW_CORNER=$$corner FLOW_MODE=$$mode \
	      $(OWN_RUN) scripts/check_clocks.tcl 2>&1 | tee $(FLOW_LOGS)/check_clocks_$${corner}_$$mode.log \
	      || { echo "check_clocks $$corner $$mode: FAIL"; failed=1; }; \
	  done; \
	  FLOW_INPUT=$(FINAL_ODB) FLOW_SPEF=$$spef FLOW_CORNER=$$corner FLOW_MODE=func \
	    $(OWN_RUN) scripts/check_bank_paths.tcl 2>&1 | tee $(FLOW_LOGS)/check_bank_paths_$$corner.log \
	    || { echo "check_bank_paths $$corner: FAIL"; failed=1; }; \
	done; \
	{ head -n 1 $(FLOW_REPORTS)/bank_paths_SS_func.csv; \
	  for corner in SS TT FF; do tail -n +2 $(FLOW_REPORTS)/bank_paths_$${corner}_func.csv; done; \
	} > $(FLOW_REPORTS)/bank_paths.csv || failed=1; \
	exit $$failed

# ===========================================================================
# Hand-off views
# ===========================================================================

# Views of the final layout in FLOW_BUILD, which may hold a layout made
# elsewhere. Nothing is written beside the layout but VIEWS_DIR, and the
# layout's files are not remade here. The kit has one extraction rule set,
# so the corners' parasitics are one file under three names.
VIEWS_DIR  ?= $(FLOW_BUILD)/views
VIEWS_LOGS  = $(VIEWS_DIR)/logs
VIEWS_RUN   = $(FLOW_ENV) FLOW_INPUT=$(FINAL_ODB) $(OPENROAD) -exit -no_init -threads 2
TECH_LEF    = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: views
views: $(SEQ_LIBERTY) $(SEQ_LIBERTY_FAST)
	@mkdir -p $(VIEWS_LOGS)
	@for file in $(FINAL_ODB) $(FINAL_GDS) $(FINAL_NETLIST); do \
	  test -r $$file || { echo "views: FAIL, no $$file"; exit 1; }; \
	done
	cp $(FINAL_GDS) $(VIEWS_DIR)/dbf.gds
	cp $(FINAL_NETLIST) $(VIEWS_DIR)/dbf.v
	cp $(FUNC_SDC) $(VIEWS_DIR)/dbf_func.sdc
	cp $(SHIFT_SDC) $(VIEWS_DIR)/dbf_shift.sdc
	set -o pipefail; FLOW_OUTPUT=$(VIEWS_DIR)/dbf.lef $(VIEWS_RUN) flow/scripts/views_lef.tcl 2>&1 \
	  | tee $(VIEWS_LOGS)/views_lef.log
	$(FLOW_PYTHON) scripts/check_lef_tracks.py $(VIEWS_DIR)/dbf.lef --tech $(TECH_LEF)
	set -o pipefail; FLOW_OUTPUT=$(VIEWS_DIR)/dbf_SS.spef $(VIEWS_RUN) flow/scripts/views_spef.tcl 2>&1 \
	  | tee $(VIEWS_LOGS)/views_spef.log
	ln -f $(VIEWS_DIR)/dbf_SS.spef $(VIEWS_DIR)/dbf_TT.spef
	ln -f $(VIEWS_DIR)/dbf_SS.spef $(VIEWS_DIR)/dbf_FF.spef
	set -o pipefail; for corner in SS FF; do \
	  FLOW_CORNER=$$corner FLOW_SPEF=$(VIEWS_DIR)/dbf_$$corner.spef FLOW_OUTPUT=$(VIEWS_DIR)/dbf_$$corner.lib \
	    $(VIEWS_RUN) flow/scripts/views_liberty.tcl 2>&1 | tee $(VIEWS_LOGS)/views_liberty_$$corner.log || exit 1; \
	done
