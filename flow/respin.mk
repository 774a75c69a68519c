# GSU B stepping: metal-only ECO on the final A database

ifndef RESPIN_MK
RESPIN_MK := 1

RESPIN_BASE ?= $(PLACE_RESULTS)
RESPIN_RESULTS ?= build/gsu_b
RESPIN_LOGS = $(RESPIN_RESULTS)/logs
RESPIN_CORES ?= 8
RESPIN_INPUTS = $(PLACE_STAGE_DIR)/7_eco_b.tcl $(PLACE_STAGE_DIR)/eco_route.tcl $(PLACE_STAGE_DIR)/eco_route_held.tcl $(PLACE_STAGE_DIR)/eco_check.tcl $(PLACE_COMMON) $(FINISH_COMMON) $(PLACE_STAGE_DIR)/extract.tcl \
  $(RESPIN_BASE)/6_final.odb $(RESPIN_BASE)/6_final.spef

# Rerun the ECO only when the hash of its inputs changes
$(RESPIN_RESULTS)/7_eco_b.sha256: $(RESPIN_INPUTS) place-force
	@mkdir -p $(RESPIN_LOGS)
	@{ echo NUM_CORES=$(RESPIN_CORES); sha256sum $(RESPIN_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESPIN_RESULTS)/6_final.odb: $(RESPIN_RESULTS)/7_eco_b.sha256
	@echo "7_eco_b: running, log in $(RESPIN_LOGS)/7_eco_b.log"
	@PLACE_RESULTS=$(RESPIN_RESULTS) RESPIN_BASE=$(RESPIN_BASE) NUM_CORES=$(RESPIN_CORES) \
	  $(OPENROAD) -no_init -exit $(PLACE_STAGE_DIR)/7_eco_b.tcl > $(RESPIN_LOGS)/7_eco_b.log 2>&1 || \
	  { tail -n 30 $(RESPIN_LOGS)/7_eco_b.log; echo "7_eco_b: FAILED"; exit 1; }
	@touch $@
	@echo "7_eco_b: done"

$(RESPIN_RESULTS)/6_final.def $(RESPIN_RESULTS)/6_final.v $(RESPIN_RESULTS)/6_final_logic.v \
  $(RESPIN_RESULTS)/6_final.spef: $(RESPIN_RESULTS)/6_final.odb ;

# Stream the GDS as the A stepping does, with the technology file beside the B DEF
$(RESPIN_RESULTS)/6_final.gds: $(RESPIN_RESULTS)/6_final.odb
	@mkdir -p $(RESPIN_RESULTS)/objects
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(RESPIN_RESULTS)/objects/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(RESPIN_RESULTS)/objects/klayout.lyt \
	  --lef-files $(RESPIN_RESULTS)/objects/klayout_tech.lef $(GDS_LEFS) \
	  --reference-dir $(RESPIN_RESULTS) \
	  --map-files $(wildcard $(FLOW_HOME)/platforms/asap7/*map)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=gsu \
	  -rd in_def=$(RESPIN_RESULTS)/6_final.def \
	  -rd in_files="$(GDS_CELL_LAYOUTS)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(RESPIN_RESULTS)/objects/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(RESPIN_LOGS)/6_gds.log 2>&1 || { tail -n 30 $(RESPIN_LOGS)/6_gds.log; exit 1; }
	@echo "gsu_b 6_final.gds: done"

respin: $(RESPIN_RESULTS)/6_final.gds $(RESPIN_RESULTS)/6_final.spef

.PHONY: respin

# Spare gates each change uses, with the table and picture for the run records
SPARE_TABLE ?= runs/used_spares.csv
SPARE_PICTURE ?= runs/used_spares.png
check-eco-gates:
	ECO_BASE_DB=$(RESPIN_BASE)/6_final.odb ECO_DB=$(RESPIN_RESULTS)/6_final.odb \
	  ECO_TABLE=$(SPARE_TABLE) ECO_PNG=$(SPARE_PICTURE) \
	  $(OPENROAD) -no_init -exit scripts/eco_gates.tcl

# Show that the count fails with 24 more spare buffers on change (b)
check-eco-gates-bad:
	@mkdir -p $(RESPIN_LOGS)
	@ECO_BASE_DB=$(RESPIN_BASE)/6_final.odb ECO_DB=$(RESPIN_RESULTS)/6_final.odb \
	  ECO_TABLE=$(RESPIN_LOGS)/used_spares_bad.csv ECO_GATES_EDIT=tests/cases/eco_gates_over_limit.tcl \
	  $(OPENROAD) -no_init -exit scripts/eco_gates.tcl > $(RESPIN_LOGS)/eco_gates_bad.log 2>&1; \
	status=$$?; grep "FAIL\|eco_gates" $(RESPIN_LOGS)/eco_gates_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-eco-gates-bad: the count passed 31 gates"; exit 1; fi; \
	grep -q "FAIL change b uses 31 spare gates" $(RESPIN_LOGS)/eco_gates_bad.log || \
	  { echo "check-eco-gates-bad: the count failed for another reason"; exit 1; }; \
	echo "check-eco-gates-bad: failed as expected"

# XOR the steppings' GDS on every layer below M1
check-xor:
	@mkdir -p $(RESPIN_RESULTS)/reports
	$(PYTHON_EXE) scripts/xor_base.py $(RESPIN_BASE)/6_final.gds $(RESPIN_RESULTS)/6_final.gds \
	  --threads $(RESPIN_CORES) --report $(RESPIN_RESULTS)/reports/xor_base.rpt

# Show that the XOR fails with one cell of the A GDS moved by a site
check-xor-bad:
	@mkdir -p $(RESPIN_LOGS)
	$(PYTHON_EXE) tests/cases/xor_cell_moved.py $(RESPIN_BASE)/6_final.gds $(RESPIN_RESULTS)/xor_cell_moved.gds
	@$(PYTHON_EXE) scripts/xor_base.py $(RESPIN_BASE)/6_final.gds $(RESPIN_RESULTS)/xor_cell_moved.gds \
	  --threads $(RESPIN_CORES) > $(RESPIN_LOGS)/xor_bad.log 2>&1; \
	status=$$?; grep "FAIL\|xor_base" $(RESPIN_LOGS)/xor_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-xor-bad: the XOR passed a moved cell"; exit 1; fi; \
	grep -q "xor_base: FAILED" $(RESPIN_LOGS)/xor_bad.log || \
	  { echo "check-xor-bad: the XOR failed for another reason"; exit 1; }; \
	rm -f $(RESPIN_RESULTS)/xor_cell_moved.gds; \
	echo "check-xor-bad: failed as expected"

# Show that the respin fails when a violation at a touched net outlives the route check's rounds: a test case
# lays a stray wire of a touched net over a clock wire after each of two rounds, so the first round must answer
# with a keep-out and the stage must stop after the second. Writes only to its own results folder (about half
# an hour: the patch, two routing rounds and their checks).
ROUTE_BAD_RESULTS ?= build/gsu_b_route_bad
respin-route-bad: $(RESPIN_BASE)/6_final.odb $(RESPIN_BASE)/6_final.spef
	@rm -rf $(ROUTE_BAD_RESULTS); mkdir -p $(ROUTE_BAD_RESULTS)/logs
	@PLACE_RESULTS=$(ROUTE_BAD_RESULTS) RESPIN_BASE=$(RESPIN_BASE) NUM_CORES=$(RESPIN_CORES) ECO_ROUTE_ROUNDS=2 \
	  ECO_ROUTE_CASE=tests/cases/eco_route_clock_short.tcl \
	  $(OPENROAD) -no_init -exit $(PLACE_STAGE_DIR)/7_eco_b.tcl > $(ROUTE_BAD_RESULTS)/logs/7_eco_b.log 2>&1; \
	status=$$?; grep "ECO route\|test case" $(ROUTE_BAD_RESULTS)/logs/7_eco_b.log; \
	if [ $$status -eq 0 ]; then echo "respin-route-bad: the respin passed with a short at a touched net"; exit 1; fi; \
	grep -q "ECO route round 1: .*new keep-outs: [1-9]" $(ROUTE_BAD_RESULTS)/logs/7_eco_b.log || \
	  { echo "respin-route-bad: the first round laid no keep-out"; exit 1; }; \
	grep -q "ECO route: violations at touched nets remain after 2 rounds" $(ROUTE_BAD_RESULTS)/logs/7_eco_b.log || \
	  { echo "respin-route-bad: the respin failed for another reason"; tail -n 20 $(ROUTE_BAD_RESULTS)/logs/7_eco_b.log; exit 1; }; \
	echo "respin-route-bad: failed as expected"

.PHONY: check-eco-gates check-eco-gates-bad check-xor check-xor-bad respin-route-bad

# The [frozen] except list of signoff/gsu_b.toml: the respin's touched nets whose wiring changed, written and
# compared. The route check can name a held net that the router puts back where it was, and sign-off fails an
# except name that matches no change, so the wiring of each touched net is compared with the A stepping's first.
FROZEN_TOUCHED = $(RESPIN_RESULTS)/eco_b_route/touched_nets.txt
FROZEN_CHANGED = $(RESPIN_RESULTS)/eco_b_route/changed_nets.txt
frozen-changed:
	CHANGED_BASE_DB=$(RESPIN_BASE)/6_final.odb CHANGED_DB=$(RESPIN_RESULTS)/6_final.odb \
	  CHANGED_TOUCHED=$(FROZEN_TOUCHED) CHANGED_OUT=$(FROZEN_CHANGED) \
	  $(OPENROAD) -no_init -exit scripts/changed_nets.tcl

frozen-except: frozen-changed
	$(PYTHON_EXE) scripts/frozen_except.py $(FROZEN_CHANGED) $(CONFIG_B)

check-frozen-except: frozen-changed
	$(PYTHON_EXE) scripts/frozen_except.py $(FROZEN_CHANGED) $(CONFIG_B) --check

# Show that the comparison fails when one net more changed than the list excepts
check-frozen-except-bad: frozen-changed
	@mkdir -p $(RESPIN_LOGS)
	@cat $(FROZEN_CHANGED) tests/cases/frozen_except_extra_net.txt > $(RESPIN_LOGS)/changed_nets_bad.txt
	@$(PYTHON_EXE) scripts/frozen_except.py $(RESPIN_LOGS)/changed_nets_bad.txt $(CONFIG_B) --check \
	  > $(RESPIN_LOGS)/frozen_except_bad.log 2>&1; \
	status=$$?; cat $(RESPIN_LOGS)/frozen_except_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-frozen-except-bad: the comparison passed an extra net"; exit 1; fi; \
	grep -q "not excepted: u_channel.not_touched_by_the_eco" $(RESPIN_LOGS)/frozen_except_bad.log || \
	  { echo "check-frozen-except-bad: the comparison failed for another reason"; exit 1; }; \
	echo "check-frozen-except-bad: failed as expected"

.PHONY: frozen-changed frozen-except check-frozen-except check-frozen-except-bad

# Every check of the respin that signoff does not make
respin-checks: check-eco-gates check-eco-gates-bad check-xor check-xor-bad check-frozen-except check-frozen-except-bad

.PHONY: respin-checks

endif
