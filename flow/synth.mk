# Synthesis through ORFS

SYNTH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
SYNTH_WORK := $(SYNTH_ROOT)/build/gsu/orfs
SYNTH_RESULTS := $(SYNTH_WORK)/results/asap7/gsu/base

# Pass the whole don't-use list on the command line, because the platform
# overwrites the design's. DFFHQx4 is added since it has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SYNTH_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(SYNTH_ROOT)/flow/config.mk \
	WORK_HOME=$(SYNTH_WORK) \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)'

.PHONY: synth
synth: build/gsu/1_synth.v build/gsu/1_synth.sdc

# Clear the flow's own results first, because it reruns only on a changed source
build/gsu/1_synth.v: $(wildcard $(SYNTH_ROOT)/rtl/*.sv) $(SYNTH_ROOT)/flow/config.mk $(SYNTH_ROOT)/flow/synth_names.tcl
	@echo "Synthesizing gsu through ORFS in $(SYNTH_WORK)"
	$(SYNTH_ORFS) clean_synth
	$(SYNTH_ORFS) synth
	cp $(SYNTH_RESULTS)/1_2_yosys.v $@
	@echo "Wrote $@"

# Read the constraints again whenever a sourced file changes, because the
# flow follows only the mode file.
build/gsu/1_synth.sdc: build/gsu/1_synth.v $(wildcard $(SYNTH_ROOT)/constraints/*)
	@echo "Reading the functional constraints on the synthesized netlist"
	rm -f $(SYNTH_RESULTS)/1_synth.odb
	$(SYNTH_ORFS) synth
	cp $(SYNTH_RESULTS)/1_synth.sdc $@
	@echo "Wrote $@"
