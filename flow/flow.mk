FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
FLOW_DESIGN ?= design.json
OPENROAD ?= openroad
PYTHON ?= python3

FLOW_DIR := $(abspath $(FLOW_BUILD))
FLOW_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN))
FLOW_STAGE = env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=$(FLOW_THREADS) PROJECT_ROOT=$(CURDIR) \
  $(OPENROAD) -no_init -exit

# The platform overwrites DONT_USE_CELLS, so it is given on make's command line. Scan flops and clock
# gates are allowed, and DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

.PHONY: synth floorplan place flow-ci flow-check FORCE

synth: $(FLOW_DIR)/synth/1_synth.v
floorplan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/detail_place.odb

# STAMPS
# A stage runs again when the content of its inputs changes. Its stamp holds a hash of its own inputs
# and of the stamp before it, and is rewritten only when that hash differs, so dates never count.
define flow_stamp
$(FLOW_DIR)/$(1).stamp: $(2) FORCE
	@mkdir -p $$(@D)/logs
	@{ cat $(2); $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call flow_stamp,synth,$(FLOW_DESIGN) $(FLOW_RTL) flow/config.mk flow/flow.mk,yosys -V; $(OPENROAD) -version))
$(eval $(call flow_stamp,floorplan,$(FLOW_DIR)/synth.stamp flow/load.tcl constraints/func.sdc flow/floorplan.tcl,true))
$(eval $(call flow_stamp,pdn,$(FLOW_DIR)/floorplan.stamp flow/pdn.tcl,true))
$(eval $(call flow_stamp,tap,$(FLOW_DIR)/pdn.stamp flow/tap.tcl,true))
$(eval $(call flow_stamp,scan,$(FLOW_DIR)/tap.stamp flow/scan.tcl,true))
$(eval $(call flow_stamp,global_place,$(FLOW_DIR)/scan.stamp flow/global_place.tcl,true))
$(eval $(call flow_stamp,stitch,$(FLOW_DIR)/global_place.stamp flow/stitch.tcl,true))
$(eval $(call flow_stamp,repair,$(FLOW_DIR)/stitch.stamp flow/repair.tcl,true))
$(eval $(call flow_stamp,detail_place,$(FLOW_DIR)/repair.stamp flow/detail_place.tcl,true))

# SYNTHESIS
# ORFS runs in a make of its own, so that no setting of this one leaks in, and writes under the build folder.
$(FLOW_DIR)/synth/1_synth.v: $(FLOW_DIR)/synth.stamp
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_JSON=$(abspath $(FLOW_DESIGN)) \
	  WORK_HOME=$(FLOW_DIR)/synth NUM_CORES=$(FLOW_THREADS) "DONT_USE_CELLS=$(FLOW_DONT_USE)" \
	  do-yosys-canonicalize do-yosys > $(FLOW_DIR)/logs/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/synth.log; exit 1; }
	cp $(FLOW_DIR)/synth/results/asap7/pucch_det/base/1_2_yosys.v $@
	grep -A1 "Chip area for top module" $(FLOW_DIR)/synth/reports/asap7/pucch_det/base/synth_stat.txt

# PHYSICAL STAGES
# Each stage reads the database before it and writes its own, with its log beside the stamps.
define flow_stage
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp $(2)
	$(FLOW_STAGE) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || { rm -f $$@; tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call flow_stage,floorplan,$(FLOW_DIR)/synth/1_synth.v))
$(eval $(call flow_stage,pdn,$(FLOW_DIR)/floorplan.odb))
$(eval $(call flow_stage,tap,$(FLOW_DIR)/pdn.odb))
$(eval $(call flow_stage,scan,$(FLOW_DIR)/tap.odb))
$(eval $(call flow_stage,global_place,$(FLOW_DIR)/scan.odb))
$(eval $(call flow_stage,stitch,$(FLOW_DIR)/global_place.odb))
$(eval $(call flow_stage,repair,$(FLOW_DIR)/stitch.odb))
$(eval $(call flow_stage,detail_place,$(FLOW_DIR)/repair.odb))

# CHECKS
FLOW_CHECK_DB ?= $(FLOW_DIR)/stitch.odb
FLOW_CHECK = CHECK_DB=$(FLOW_CHECK_DB) CHECK_START_DB=$(FLOW_DIR)/scan.odb CHECK_NETLIST=$(FLOW_DIR)/synth/1_synth.v \
  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# CI runs the flow through global placement and the stitching of the chains, then fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply,
# and on any miss of the floorplan and scan targets.
flow-ci: $(FLOW_DIR)/stitch.odb
	FLOW_SDC=$(CURDIR)/constraints/func.sdc $(FLOW_STAGE) flow/ci.tcl > $(FLOW_DIR)/logs/ci_func.log 2>&1 || { tail -30 $(FLOW_DIR)/logs/ci_func.log; exit 1; }
	FLOW_SDC=$(CURDIR)/constraints/shift.sdc $(FLOW_STAGE) flow/ci.tcl > $(FLOW_DIR)/logs/ci_shift.log 2>&1 || { tail -30 $(FLOW_DIR)/logs/ci_shift.log; exit 1; }
	grep -h "^CI" $(FLOW_DIR)/logs/ci_func.log $(FLOW_DIR)/logs/ci_shift.log
	$(FLOW_CHECK)

flow-check: $(FLOW_CHECK_DB)
	$(FLOW_CHECK)
