# Gather-scatter unit build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
CONFIG := signoff/gsu.toml
SIGNOFF_CORES ?= 8

.PHONY: all ci bench mutants coverage early model unit signoff-early check-floorplan check-floorplan-bad clean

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

# Constraints and taps on the placed database
early: 3_4_place
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early build/gsu/3_4_place.odb --out build/signoff/early

# Protocol and pipeline models (outside CI)
model:
	$(MAKE) -C model model

# Unit benches of single modules
unit:
	bash tests/unit/run.sh

# Landing checks, in the order of the README
ci:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/ci
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad

clean:
	rm -rf build/gsu build/signoff
