# Gather-scatter unit build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
CONFIG := signoff/gsu.toml
SIGNOFF_CORES ?= 8

.PHONY: all ci bench mutants coverage early model unit signoff signoff-run own-checks check-floorplan check-floorplan-bad \
  check-reset check-reset-bad check-scan check-scan-bad clean

all: ci

# Flow stages (synthesis through placement)
include flow/synth.mk
include flow/place.mk
include flow/finish.mk

# Function checks on the RTL
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only coverage --out build/signoff/coverage

# Constraints and taps on the placed database
early: 3_4_place
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early build/gsu/3_4_place.odb --out build/signoff/early

# Protocol and pipeline models (outside CI)
model:
	$(MAKE) -C model model

# Unit benches of single modules
unit:
	bash tests/unit/run.sh

# Four-state reset simulation of the RTL, and its failing cases
check-reset:
	bash tests/reset/run.sh

check-reset-bad:
	bash tests/reset/run.sh --case tests/cases/reset_enable_without_reset.sed
	bash tests/reset/run.sh --case tests/cases/reset_cmd_valid_without_port_reset.sed

# Scan shift through every chain of the stitched netlist, and its failing case
SCAN_NETLIST ?= $(PLACE_RESULTS)/3_5_stitch.v
check-scan: 3_5_stitch
	bash tests/scan/run.sh $(SCAN_NETLIST) $(PLACE_RESULTS)/scan_chains.txt

check-scan-bad: 3_5_stitch
	bash tests/scan/run.sh --case tests/cases/scan_swap_si.py $(SCAN_NETLIST) $(PLACE_RESULTS)/scan_chains.txt

# Landing checks, in the order of the README
ci:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) check-reset
	$(MAKE) check-reset-bad
	$(MAKE) -j 2 check-scan check-scan-bad

# Whole sign-off: every stage to GDS, the sign-off run, then the project's own checks
# The own checks run even when the sign-off run fails, so that every figure is there; make still fails.
signoff: gds views
	@status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Write the run's figures to runs/signoff.csv, which the next run's record check compares against
signoff-run:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/gsu

own-checks: $(PLACE_RESULTS)/6_final.odb
	@status=0; \
	CHECK_FLOORPLAN_DB=$(PLACE_RESULTS)/6_final.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl || status=1; \
	GSU_SPEF_SLOW=$(PLACE_RESULTS)/6_final.spef GSU_SPEF_FAST=$(PLACE_RESULTS)/6_final.spef $(MAKE) clock-report || status=1; \
	$(MAKE) clock-report-bad || status=1; \
	$(MAKE) check-scan SCAN_NETLIST=$(PLACE_RESULTS)/6_final.v || status=1; \
	$(MAKE) check-reset check-reset-bad || status=1; \
	exit $$status

clean:
	rm -rf build/gsu build/signoff
