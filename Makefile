PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/pucch_det.toml

include flow/flow.mk

.PHONY: all test ci model-test cases check-cases lanes early

all: place

# FUNCTION
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

# The committed cases must be what the model writes today.
check-cases:
	rm -rf build/cases_check
	$(PYTHON) model/gen_cases.py --out build/cases_check
	diff -r build/cases_check tests/cases

lanes:
	scripts/sim_lanes.sh

test: model-test check-cases
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

# PLACED DESIGN
early: $(FLOW_DIR)/stitch.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/stitch.odb

# LANDING CHECKS
ci: test flow-ci early
