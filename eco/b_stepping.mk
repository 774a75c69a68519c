# B stepping sources and synthesis

GSU_B_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
GSU_B_RESULTS ?= build/gsu_b
FLOW_HOME ?= /opt/orfs/flow

.PHONY: gsu_b_sources gsu_b_synth gsu-b-force
gsu-b-force:

# Patch copies of the frozen RTL and testbench
# The bench patch is optional, and its presence is part of the hash.
GSU_B_SOURCE_INPUTS = $(sort $(wildcard rtl/*.sv)) $(sort $(shell find tb -type f)) eco/rtl.patch $(wildcard eco/tb.patch)
GSU_B_PATCH = patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(GSU_B_RESULTS)

$(GSU_B_RESULTS)/sources.sha256: $(GSU_B_SOURCE_INPUTS) gsu-b-force
	@mkdir -p $(GSU_B_RESULTS)
	@sha256sum $(GSU_B_SOURCE_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GSU_B_RESULTS)/sources.done: $(GSU_B_RESULTS)/sources.sha256
	@echo "Copying rtl/ and tb/ into $(GSU_B_RESULTS) and applying the B stepping patches"
	@rm -f $@
	rm -rf $(GSU_B_RESULTS)/rtl $(GSU_B_RESULTS)/tb
	cp -r rtl $(GSU_B_RESULTS)/rtl
	cp -r tb $(GSU_B_RESULTS)/tb
	$(GSU_B_PATCH) -i $(GSU_B_ROOT)/eco/rtl.patch
	@if [ -f eco/tb.patch ]; then \
	  echo "$(GSU_B_PATCH) -i $(GSU_B_ROOT)/eco/tb.patch"; \
	  $(GSU_B_PATCH) -i $(GSU_B_ROOT)/eco/tb.patch; \
	else \
	  echo "No eco/tb.patch, so the testbench is copied unchanged"; \
	fi
	@touch $@

gsu_b_sources: $(GSU_B_RESULTS)/sources.done

# Synthesize the patched RTL with the A stepping's settings
# Only the source list and the work folder differ from flow/synth.mk. The list
# keeps the A order, since the patch adds no file. The don't-use list is taken
# from flow/synth.mk, so that both steppings map to the same cells.
GSU_B_WORK = $(abspath $(GSU_B_RESULTS))/orfs
GSU_B_ORFS_RESULTS = $(GSU_B_WORK)/results/asap7/gsu/base
GSU_B_RTL = $(patsubst rtl/%,$(GSU_B_RESULTS)/rtl/%,$(sort $(wildcard rtl/*.sv)))
GSU_B_VERILOG = $(abspath $(GSU_B_RTL))
GSU_B_DONT_USE = $(or $(SYNTH_DONT_USE),$(error eco/b_stepping.mk needs SYNTH_DONT_USE from flow/synth.mk))
GSU_B_SYNTH_CORES ?= 4

GSU_B_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(GSU_B_ROOT)/flow/config.mk \
	WORK_HOME=$(GSU_B_WORK) \
	NUM_CORES=$(GSU_B_SYNTH_CORES) \
	DONT_USE_CELLS='$(GSU_B_DONT_USE)' \
	VERILOG_FILES='$(GSU_B_VERILOG)'

GSU_B_SYNTH_SETTINGS = flow/config.mk flow/synth_names.tcl
GSU_B_CONSTRAINTS = $(sort $(wildcard constraints/*))

# Hash the patched files rather than the patches, so a bench-only change keeps the netlist
$(GSU_B_RESULTS)/1_synth.sha256: $(GSU_B_RESULTS)/sources.done $(GSU_B_SYNTH_SETTINGS) gsu-b-force
	@{ echo "DONT_USE_CELLS=$(GSU_B_DONT_USE)"; \
	  sha256sum $(GSU_B_RTL) $(GSU_B_SYNTH_SETTINGS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Clear the flow's own results first, because it reruns only on a changed source
$(GSU_B_RESULTS)/1_synth.v: $(GSU_B_RESULTS)/1_synth.sha256
	@echo "Synthesizing the B stepping through ORFS in $(GSU_B_WORK)"
	$(GSU_B_ORFS) clean_synth
	$(GSU_B_ORFS) synth
	cp $(GSU_B_ORFS_RESULTS)/1_2_yosys.v $@
	@echo "Wrote $@"

$(GSU_B_RESULTS)/1_synth_sdc.sha256: $(GSU_B_RESULTS)/1_synth.v $(GSU_B_CONSTRAINTS) gsu-b-force
	@sha256sum $(GSU_B_RESULTS)/1_synth.v $(GSU_B_CONSTRAINTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Read the constraints again whenever a sourced file changes, because the
# flow follows only the mode file.
$(GSU_B_RESULTS)/1_synth.sdc: $(GSU_B_RESULTS)/1_synth_sdc.sha256
	@echo "Reading the functional constraints on the B netlist"
	rm -f $(GSU_B_ORFS_RESULTS)/1_synth.odb
	$(GSU_B_ORFS) synth
	cp $(GSU_B_ORFS_RESULTS)/1_synth.sdc $@
	@echo "Wrote $@"

gsu_b_synth: $(GSU_B_RESULTS)/1_synth.v $(GSU_B_RESULTS)/1_synth.sdc
