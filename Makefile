PYTHON ?= python3
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/pucch_det.toml

include flow/flow.mk

.PHONY: all test ci model-test cases check-cases lanes mutant-proofs early picture signoff signoff-run own-checks scan-shift reset-sim power-windows slvt-share utilization views-check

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

# The survivors of the mutants check, proved equal to the design on their own units. About 25
# minutes, so outside CI.
mutant-proofs:
	tb/mutants/prove.sh build/mutant_proofs

test: model-test check-cases
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

# PLACED DESIGN
early: $(FLOW_DIR)/stitch.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/stitch.odb

# LANDING CHECKS
ci: test flow-ci early

# LAYOUT PICTURE
# doc/layout.png is generated from the final database and committed with its generator.
picture: $(FLOW_DIR)/final/final.odb
	PICTURE_DB=$(FLOW_DIR)/final/final.odb PICTURE_BOXES=$(FLOW_DIR)/picture_boxes.txt $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_DIR)/picture_boxes.txt doc/layout.png

# SIGN-OFF
# Every stage to GDS and the views, then signoff in both modes at both corners and the project's own
# checks. A failing check does not stop the others, and the target fails at the end.
signoff: gds views
	$(MAKE) -k signoff-run own-checks

signoff-run:
	$(SIGNOFF) run $(CONFIG) --record

# OWN CHECKS
# What signoff does not measure: the scan shift through every chain and the four-state reset
# simulation on the final netlist, power windows at TT, SLVT share and utilization from the layout.
FINAL_DB ?= $(FLOW_DIR)/final/final.odb
FINAL_NETLIST ?= $(FLOW_DIR)/final/final.v
FINAL_SPEF ?= $(FLOW_DIR)/views/pucch_det.spef
POWER_REQUIRE_SPEF ?= 1

own-checks: scan-shift reset-sim power-windows slvt-share utilization views-check

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(FINAL_NETLIST)

reset-sim:
	$(PYTHON) scripts/reset_sim.py $(FINAL_NETLIST)

power-windows:
	FLOW_HOME=$(FLOW_HOME) scripts/power_windows.sh --netlist $(FINAL_NETLIST) --spef $(FINAL_SPEF) \
	  --db $(FINAL_DB) --require-spef $(POWER_REQUIRE_SPEF)

slvt-share:
	SLVT_DB=$(FINAL_DB) $(OPENROAD) -no_init -exit scripts/slvt_share.tcl

utilization:
	UTIL_DB=$(FINAL_DB) UTIL_FLOORPLAN_DB=$(FLOW_DIR)/scan.odb $(OPENROAD) -no_init -exit scripts/utilization.tcl

views-check:
	$(PYTHON) scripts/check_views.py --views $(FLOW_DIR)/views --def $(FLOW_DIR)/final/final.def
