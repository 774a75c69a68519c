# GSU floorplan and placement

PLACE_RESULTS ?= build/gsu
PLACE_NETLIST ?= $(PLACE_RESULTS)/1_synth.v
PLACE_SDC ?= constraints/gsu_func.sdc
PLACE_LOGS = $(PLACE_RESULTS)/logs
PLACE_STAGE_DIR = flow/stages
OPENROAD ?= openroad

# Pin the thread count, since placement results depend on it
NUM_CORES := 4

export NUM_CORES PLACE_RESULTS PLACE_NETLIST PLACE_SDC

# The SDC sources the clock and interface files beside it, so they count as inputs too
PLACE_COMMON = $(PLACE_STAGE_DIR)/settings.tcl $(PLACE_STAGE_DIR)/load.tcl $(PLACE_SDC) \
  $(sort $(wildcard $(dir $(PLACE_SDC))*.tcl))

# Stage rule: name, previous database or netlist, further inputs, thread count
# A stage reruns only when the hash of its inputs changes, so touching a file does not rebuild.
define place_stage
$(PLACE_RESULTS)/$(1).sha256: $(PLACE_STAGE_DIR)/$(1).tcl $(PLACE_COMMON) $(3) $(2) place-force
	@mkdir -p $(PLACE_LOGS)
	@{ echo NUM_CORES=$(or $(4),$(NUM_CORES)); sha256sum $(PLACE_STAGE_DIR)/$(1).tcl $(PLACE_COMMON) $(3) $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PLACE_RESULTS)/$(1).odb: $(PLACE_RESULTS)/$(1).sha256
	@echo "$(1): running, log in $(PLACE_LOGS)/$(1).log"
	@NUM_CORES=$(or $(4),$(NUM_CORES)) $(OPENROAD) -no_init -exit $(PLACE_STAGE_DIR)/$(1).tcl > $(PLACE_LOGS)/$(1).log 2>&1 || \
	  { tail -n 30 $(PLACE_LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; }
	@touch $$@
	@echo "$(1): done"

$(1): $(PLACE_RESULTS)/$(1).odb
.PHONY: $(1)
endef

$(eval $(call place_stage,2_1_floorplan,$(PLACE_NETLIST)))
$(eval $(call place_stage,2_2_macros,$(PLACE_RESULTS)/2_1_floorplan.odb))
$(eval $(call place_stage,2_3_pins,$(PLACE_RESULTS)/2_2_macros.odb))
$(eval $(call place_stage,2_4_pdn,$(PLACE_RESULTS)/2_3_pins.odb))
$(eval $(call place_stage,3_1_gplace,$(PLACE_RESULTS)/2_4_pdn.odb))
$(eval $(call place_stage,3_2_spares,$(PLACE_RESULTS)/3_1_gplace.odb))
$(eval $(call place_stage,3_3_scan,$(PLACE_RESULTS)/3_2_spares.odb))
$(eval $(call place_stage,3_4_place,$(PLACE_RESULTS)/3_3_scan.odb))

floorplan: 2_4_pdn
place: 3_4_place

# Hold the placed and stitched design to the floorplan and scan targets
check-floorplan: 3_5_stitch
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Show that the check fails with one macro moved into the inner-corner keep-out
check-floorplan-bad: 3_5_stitch
	@CHECK_FLOORPLAN_EDIT=tests/cases/floorplan_macro_in_keepout.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(PLACE_LOGS)/check_floorplan_bad.log 2>&1; \
	status=$$?; cat $(PLACE_LOGS)/check_floorplan_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi; \
	grep -q "FAIL keep-out" $(PLACE_LOGS)/check_floorplan_bad.log || \
	  { echo "check-floorplan-bad: the check failed for another reason"; exit 1; }; \
	echo "check-floorplan-bad: failed as expected"
	@CHECK_FLOORPLAN_EDIT=tests/cases/floorplan_all_slvt.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(PLACE_LOGS)/check_floorplan_slvt.log 2>&1; \
	status=$$?; grep "FAIL\|check_floorplan" $(PLACE_LOGS)/check_floorplan_slvt.log; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed an all-SLVT design"; exit 1; fi; \
	grep -q "FAIL slvt" $(PLACE_LOGS)/check_floorplan_slvt.log || \
	  { echo "check-floorplan-bad: the SLVT case failed for another reason"; exit 1; }; \
	echo "check-floorplan-bad: SLVT case failed as expected"
	@CHECK_FLOORPLAN_EDIT=tests/cases/scan_chain_cut.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(PLACE_LOGS)/check_floorplan_chain.log 2>&1; \
	status=$$?; grep "FAIL\|check_floorplan" $(PLACE_LOGS)/check_floorplan_chain.log; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a cut chain"; exit 1; fi; \
	grep -q "FAIL chains" $(PLACE_LOGS)/check_floorplan_chain.log || \
	  { echo "check-floorplan-bad: the chain case failed for another reason"; exit 1; }; \
	echo "check-floorplan-bad: chain case failed as expected"

.PHONY: floorplan place check-floorplan check-floorplan-bad place-force
place-force:
