# Gather-scatter unit build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
CONFIG := signoff/gsu.toml
SIGNOFF_CORES ?= 8
# Threads of each of the two sign-off runs that make signoff and make release run side by side; the B
# stepping's run in make signoff starts after its ECO, once the A stepping's is mostly done
SIGNOFF_PAIR_CORES ?= 7
SIGNOFF_B_CORES ?= 8

.PHONY: all ci bench mutants coverage early model unit unit-bad signoff signoff-a signoff-b signoff-run signoff-run-b release release-run release-run-b views-b own-checks own-checks-b check-floorplan check-floorplan-bad \
  check-reset check-reset-bad check-reset-b check-reset-b-bad check-scan check-scan-bad check-netlists check-netlists-bad picture layout-picture clean

all: ci

# Flow stages (synthesis through placement)
include flow/synth.mk
include flow/place.mk
include flow/finish.mk

# B stepping: patched sources and synthesis, the metal-only ECO, and the view read-back of both steppings
include eco/b_stepping.mk
include flow/respin.mk
include flow/views_check.mk

# 32-entry derivative: its stages, function checks and the match unit alone
include flow/gsu32.mk
include flow/gsu32_function.mk
include flow/match_alone.mk
CONFIG_B := signoff/gsu_b.toml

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

# Unit benches of single modules, and the failing case of the register handshake bench: a copy that expects
# a good answer to an access taken at reg_clk edge 1 after rst_n rises
unit:
	bash tests/unit/run.sh

unit-bad:
	bash tests/unit/run.sh --case tests/cases/unit_cdc_edge1_good.sed

# Four-state reset simulation of the RTL, and its failing cases
check-reset:
	bash tests/reset/run.sh

check-reset-bad:
	bash tests/reset/run.sh --case tests/cases/reset_enable_without_reset.sed
	bash tests/reset/run.sh --case tests/cases/reset_cmd_valid_without_port_reset.sed

# The same simulation of the B stepping's patched RTL, and one failing case applied to it
check-reset-b: gsu_b_sources
	RESET_RTL=$(GSU_B_RESULTS)/rtl RESET_NAME=gsu_b bash tests/reset/run.sh

check-reset-b-bad: gsu_b_sources
	RESET_RTL=$(GSU_B_RESULTS)/rtl RESET_NAME=gsu_b bash tests/reset/run.sh --case tests/cases/reset_enable_without_reset.sed

# Release 1.1's synthesized netlists of both steppings, unchanged by later work on the derivative
check-netlists: synth gsu_b_synth
	bash scripts/check_netlist_digest.sh runs/release_1_1_netlists.txt

check-netlists-bad: synth gsu_b_synth
	@if bash scripts/check_netlist_digest.sh tests/cases/netlist_digest_changed.txt; then \
	  echo "check-netlists-bad: the check passed a changed digest"; exit 1; fi
	@echo "check-netlists-bad: failed as expected"

# Scan shift through every chain of the stitched netlist, and its failing case
# The clock tree stage reorders the chains, so netlists from it on take its chain file
SCAN_NETLIST ?= $(PLACE_RESULTS)/3_5_stitch.v
SCAN_CHAINS ?= $(PLACE_RESULTS)/scan_chains.txt
check-scan: 3_5_stitch
	bash tests/scan/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

check-scan-bad: 3_5_stitch
	bash tests/scan/run.sh --case tests/cases/scan_swap_si.py $(SCAN_NETLIST) $(PLACE_RESULTS)/scan_chains.txt

# Landing checks of both levels, in three lanes side by side
# The A stepping's RTL is frozen at release 1.1, so its mutants and coverage run in every whole sign-off run
# (make signoff) rather than here; its bench stays, since the derivative shares its modules. The lanes take
# about 4, 6 and 4 threads.
CI_A_CORES ?= 4
CI_FUNCTION_CORES ?= 6

ci:
	$(MAKE) -j 3 ci-gsu ci-gsu32-function ci-gsu32-layout

ci-gsu:
	signoff run $(CONFIG) -j $(CI_A_CORES) --only lock,design,bench --out build/signoff/ci
	$(MAKE) gsu_b_sources
	signoff run $(CONFIG_B) -j $(CI_A_CORES) --only design --out build/signoff/ci_b
	$(MAKE) synth
	$(MAKE) check-netlists
	$(MAKE) check-netlists-bad
	$(MAKE) place
	$(MAKE) early SIGNOFF_CORES=$(CI_A_CORES)
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) check-reset
	$(MAKE) check-reset-bad
	$(MAKE) unit
	$(MAKE) unit-bad
	$(MAKE) -j 2 check-scan check-scan-bad

.PHONY: ci-gsu

# Whole sign-off of both steppings: every stage to GDS, the B stepping's ECO, the views, both sign-off runs,
# then the project's own checks
# The A stepping's sign-off run and own checks start once its views are written, beside the B stepping's ECO;
# the B stepping's sign-off run follows its ECO and views. The except list of the B stepping's [frozen] table is
# written from its respin's touched nets first, like runs/signoff.csv a file that the run writes into the
# checkout, to be committed with the run's record. The own checks run even when a sign-off run fails, so that
# every figure is there; make still fails.
signoff:
	$(MAKE) -k -j 2 signoff-a signoff-b

signoff-a: gds views
	@status=0; \
	$(MAKE) signoff-run SIGNOFF_CORES=$(SIGNOFF_PAIR_CORES) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff-b: gsu_b_synth respin views-b
	@status=0; \
	$(MAKE) frozen-except || status=1; \
	$(MAKE) signoff-run-b SIGNOFF_CORES=$(SIGNOFF_B_CORES) || status=1; \
	$(MAKE) own-checks-b || status=1; \
	exit $$status

# Write the run's figures to runs/signoff.csv, which the next run's record check compares against
signoff-run:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/gsu

signoff-run-b:
	signoff run $(CONFIG_B) -j $(SIGNOFF_CORES) --record --out build/signoff/gsu_b

# The release bars of both steppings (nothing may be open), side by side, on the databases of make signoff.
# signoff refuses --release together with --record: a release compares its figures with the record, so it runs
# after the record is written.
release:
	$(MAKE) -k -j 2 SIGNOFF_CORES=$(SIGNOFF_PAIR_CORES) release-run release-run-b

release-run:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/release

release-run-b:
	signoff run $(CONFIG_B) -j $(SIGNOFF_CORES) --release --out build/signoff/release_b

# Hand-off views of the B stepping, written as the A stepping's are
VIEWS_B = $(RESPIN_RESULTS)/views
$(VIEWS_B)/gsu_%_early.lib $(VIEWS_B)/gsu_%_late.lib: $(RESPIN_RESULTS)/6_final.odb $(PLACE_STAGE_DIR)/6_views.tcl $(FINISH_COMMON)
	@mkdir -p $(VIEWS_B) $(RESPIN_LOGS)
	@rm -f $(VIEWS_B)/gsu_$*.lib
	@PLACE_RESULTS=$(RESPIN_RESULTS) VIEW_CORNER=$* $(OPENROAD) -no_init -exit $(PLACE_STAGE_DIR)/6_views.tcl \
	  > $(RESPIN_LOGS)/6_views_$*.log 2>&1 || { tail -n 30 $(RESPIN_LOGS)/6_views_$*.log; echo "B views at $*: FAILED"; exit 1; }
	@echo "B views at $*: done"

$(VIEWS_B)/gsu_shift.sdc: $(RESPIN_RESULTS)/6_final.odb $(PLACE_STAGE_DIR)/6_views.tcl $(FINISH_COMMON) $(SHIFT_SDC)
	@mkdir -p $(VIEWS_B) $(RESPIN_LOGS)
	@PLACE_RESULTS=$(RESPIN_RESULTS) VIEW_CORNER=shift $(OPENROAD) -no_init -exit $(PLACE_STAGE_DIR)/6_views.tcl \
	  > $(RESPIN_LOGS)/6_views_shift.log 2>&1 || { tail -n 30 $(RESPIN_LOGS)/6_views_shift.log; echo "B shift constraints: FAILED"; exit 1; }

views-b: $(addprefix $(VIEWS_B)/,$(VIEW_LIBERTIES)) $(VIEWS_B)/gsu_shift.sdc $(RESPIN_RESULTS)/6_final.gds
	cp $(RESPIN_RESULTS)/6_final.gds $(RESPIN_RESULTS)/6_final_logic.v $(RESPIN_RESULTS)/6_final.spef $(VIEWS_B)/
	@ls $(VIEWS_B)

own-checks: $(PLACE_RESULTS)/6_final.odb
	@status=0; \
	CHECK_FLOORPLAN_DB=$(PLACE_RESULTS)/6_final.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl || status=1; \
	GSU_SPEF_SLOW=$(PLACE_RESULTS)/6_final.spef GSU_SPEF_FAST=$(PLACE_RESULTS)/6_final.spef $(MAKE) clock-report || status=1; \
	$(MAKE) clock-report-bad || status=1; \
	$(MAKE) corner-timing-bad || status=1; \
	$(MAKE) check-scan SCAN_NETLIST=$(PLACE_RESULTS)/6_final.v SCAN_CHAINS=$(PLACE_RESULTS)/scan_chains_cts.txt || status=1; \
	$(MAKE) check-reset check-reset-bad || status=1; \
	$(MAKE) check-views check-views-bad || status=1; \
	exit $$status

# Own checks of the B stepping: spare gates per change and the XOR below M1, each with its failing case, the
# clock report and scan shift of the B layout, and the read-back of its views
own-checks-b: $(RESPIN_RESULTS)/6_final.odb
	@status=0; \
	$(MAKE) respin-checks || status=1; \
	CLOCK_DB=$(RESPIN_RESULTS)/6_final.odb GSU_SPEF_SLOW=$(RESPIN_RESULTS)/6_final.spef \
	  GSU_SPEF_FAST=$(RESPIN_RESULTS)/6_final.spef $(MAKE) clock-report || status=1; \
	$(MAKE) check-scan SCAN_NETLIST=$(RESPIN_RESULTS)/6_final.v SCAN_CHAINS=$(PLACE_RESULTS)/scan_chains_cts.txt || status=1; \
	$(MAKE) check-reset-b check-reset-b-bad || status=1; \
	$(MAKE) check-views VIEWS_DIR=$(VIEWS_B) || status=1; \
	exit $$status

# Floorplan picture of the README, from the database with the power grid
picture: 2_4_pdn
	GSU_DB=$(PLACE_RESULTS)/2_4_pdn.odb GSU_FLOORPLAN=$(PLACE_RESULTS)/floorplan.txt \
	  $(OPENROAD) -no_init -exit scripts/floorplan_picture.tcl
	$(PYTHON_EXE) scripts/floorplan_picture.py $(PLACE_RESULTS)/floorplan.txt doc/floorplan.png

# Routed layout picture of the README, with the macros and ports drawn over a final database
LAYOUT_DB ?= $(PLACE_RESULTS)/6_final.odb
LAYOUT_PICTURE ?= runs/14_one_make_signoff_macros.png
layout-picture:
	@test -f $(LAYOUT_DB) || { echo "layout-picture: no database $(LAYOUT_DB)"; exit 1; }
	@mkdir -p build/picture
	GSU_DB=$(LAYOUT_DB) GSU_FLOORPLAN=build/picture/layout.txt GSU_LAYOUT_RAW=build/picture/layout.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -threads 2 -exit scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/layout.txt build/picture/layout.png $(LAYOUT_PICTURE)

clean:
	rm -rf build/gsu build/signoff
