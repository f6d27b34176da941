# The platform overwrites DONT_USE_CELLS, so it is given on make's command line. Scan flops and clock
# gates are allowed, and DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

# ORFS runs in a make of its own, so that no setting of this one leaks in, and writes under the build folder.
$(FLOW_DIR)/synth/1_synth.v: $(FLOW_DIR)/synth.stamp
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_JSON=$(abspath $(FLOW_DESIGN)) \
	  WORK_HOME=$(FLOW_DIR)/synth NUM_CORES=$(FLOW_THREADS) "DONT_USE_CELLS=$(FLOW_DONT_USE)" \
	  do-yosys-canonicalize do-yosys > $(FLOW_DIR)/logs/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/synth.log; exit 1; }
	cp $(FLOW_DIR)/synth/results/asap7/pucch_det/base/1_2_yosys.v $@
	grep -A1 "Chip area for top module" $(FLOW_DIR)/synth/reports/asap7/pucch_det/base/synth_stat.txt
