PYTHON ?= python3
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/pucch_det.toml

include flow/flow.mk

.PHONY: all test ci model-test cases check-cases lanes mutant-proofs early picture signoff signoff-run own-checks scan-shift reset-sim power-windows slvt-share utilization views-check operand-hold gate-enable clock-rule integration-trial power-units hold-buffers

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
	$(MAKE) -k -j2 signoff-run own-checks

signoff-run:
	$(SIGNOFF) run $(CONFIG) --record

# OWN CHECKS
# What signoff does not measure: the scan shift through every chain and the four-state reset
# simulation on the final netlist, power windows at TT and the operands held in them, SLVT share
# and utilization from the layout, the hand-off views, setup at the clock gates' enables and the
# clock nets' spacing rule.
FINAL_DB ?= $(FLOW_DIR)/final/final.odb
FINAL_NETLIST ?= $(FLOW_DIR)/final/final.v
FINAL_SPEF ?= $(FLOW_DIR)/views/pucch_det.spef
POWER_REQUIRE_SPEF ?= 1

own-checks: scan-shift reset-sim power-windows operand-hold slvt-share utilization views-check gate-enable clock-rule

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

# INTEGRATION TRIAL
# The views as they stand in the build folder, in a small top at SS and FF, one session each. The
# slow session places the top for both. A negative boundary slack, an overdrawn port budget or a
# missing summary fails the target once both corners have run.
TRIAL_DIR = $(FLOW_DIR)/integration
integration-trial:
	mkdir -p $(TRIAL_DIR)
	rm -f $(TRIAL_DIR)/pucch_top.odb $(TRIAL_DIR)/pucch_top.sdc $(TRIAL_DIR)/summary_slow.txt $(TRIAL_DIR)/summary_fast.txt \
	  $(TRIAL_DIR)/report.txt
	status=0; for corner in slow fast; do \
	  TRIAL_CORNER=$$corner $(FLOW_STAGE) flow/integration_trial.tcl > $(TRIAL_DIR)/trial_$$corner.log 2>&1 || status=1; \
	  test -s $(TRIAL_DIR)/summary_$$corner.txt || { tail -20 $(TRIAL_DIR)/trial_$$corner.log; \
	    echo "TRIAL $$corner FAIL: no summary" > $(TRIAL_DIR)/summary_$$corner.txt; status=1; }; \
	done; \
	cat $(TRIAL_DIR)/summary_slow.txt $(TRIAL_DIR)/summary_fast.txt > $(TRIAL_DIR)/report.txt; \
	cat $(TRIAL_DIR)/report.txt; exit $$status

# Power of each unit in the three workload windows, from power-windows' activity, for doc/power.rst.
power-units: power-windows
	POWER_DB=$(FINAL_DB) POWER_SPEF=$(FINAL_SPEF) $(OPENROAD) -no_init -exit scripts/power_units.tcl

# Where the hold buffers end, after the tree and in the final layout, for the run record.
hold-buffers:
	HOLD_DB=$(FLOW_DIR)/cts.odb $(OPENROAD) -no_init -exit scripts/hold_buffers.tcl
	HOLD_DB=$(FINAL_DB) $(OPENROAD) -no_init -exit scripts/hold_buffers.tcl

# Setup at every clock gate's enable, at the slow corner on the final parasitics.
gate-enable:
	FLOW_HOME=$(FLOW_HOME) GATE_DB=$(FINAL_DB) GATE_SPEF=$(FINAL_SPEF) $(OPENROAD) -no_init -exit scripts/gate_enable_slack.tcl

# Reads the SAIF files that power-windows leaves.
operand-hold: power-windows
	$(PYTHON) scripts/operand_hold.py --netlist $(FINAL_NETLIST) --saif-folder build/power/saif

# Non-default rule of every clock net, and the width and spacing that its wires keep on M4 to M7.
# The SRAM clock pin nets stay on the default rule (flow/grt.tcl).
CLOCK_RULE_NAME ?= CLOCK_SPACING
clock-rule:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/clock_rule.py --def $(FLOW_DIR)/final/final.def \
	  --rule-name "$(CLOCK_RULE_NAME)" --default-rule-nets 'clknet_sram_*' \
	  --nets-report build/clock_rule/clock_nets.txt
