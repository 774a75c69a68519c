# GSU hand-off view read-back

# VIEWS_DIR names a stepping's views folder, and its routed database sits one folder up.
# The targets build nothing: a missing view or database fails the check.
VIEWS_DIR ?= build/gsu/views
VIEWS_DB ?= $(patsubst %/views,%,$(VIEWS_DIR))/6_final.odb
VIEWS_CHECK_OUT ?= build/viewcheck/$(notdir $(patsubst %/views,%,$(VIEWS_DIR)))
VIEWS_CHECK_THREADS := 2
VIEWS_CASE = tests/cases/views_setup_shifted.py
VIEWS_EARLY_CASE = tests/cases/views_early_output_shifted.py
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# Time the routed block's ports at one corner, then read the views back against it
# Arguments: corner, output folder, and a late and an early Liberty to read in place of the views' own
define read_views
	@mkdir -p $(2)
	@echo "check-views: $(1) corner, routed block"
	@NUM_CORES=$(VIEWS_CHECK_THREADS) VIEWS_SIDE=block VIEWS_CORNER=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) \
	  VIEWS_OUT=$(2) $(OPENROAD) -no_init -threads $(VIEWS_CHECK_THREADS) -exit scripts/read_views.tcl \
	  > $(2)/block_$(1).log 2>&1 || { tail -n 20 $(2)/block_$(1).log; echo "check-views: FAIL the block could not be timed"; exit 1; }
	@echo "check-views: $(1) corner, views through the top wrapper"
	@VIEWS_SIDE=views VIEWS_CORNER=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEWS_OUT=$(2) VIEWS_LATE_LIB=$(3) VIEWS_EARLY_LIB=$(4) \
	  $(OPENROAD) -no_init -threads $(VIEWS_CHECK_THREADS) -exit scripts/read_views.tcl > $(2)/views_$(1).log 2>&1; \
	  echo $$? > $(2)/views_$(1).status
	@grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" $(2)/views_$(1).log
endef

# Read each corner's early and late Liberty and the abstract back, and fail on a difference from the block
check-views:
	$(call read_views,slow,$(VIEWS_CHECK_OUT))
	$(call read_views,fast,$(VIEWS_CHECK_OUT))
	@for corner in slow fast; do \
	  if [ "$$(cat $(VIEWS_CHECK_OUT)/views_$$corner.status)" != 0 ] || \
	     ! grep -q "^read_views: PASS at the $$corner corner" $(VIEWS_CHECK_OUT)/views_$$corner.log; then \
	    echo "check-views: FAIL at the $$corner corner, see $(VIEWS_CHECK_OUT)/views_$$corner.log"; status=1; \
	  fi; \
	done; \
	if [ -n "$$status" ]; then exit 1; fi; \
	echo "check-views: pass on $(VIEWS_DIR)"

# Fail unless the read-back of a case failed on the figure that the case names
# Arguments: case, corner
define expect_views_failure
	@expected=$$(sed -n 's/^# Expected failure: *//p' $(1)); \
	if [ "$$(cat $(VIEWS_BAD_OUT)/views_$(2).status)" = 0 ]; then \
	  echo "check-views-bad: the check passed $(notdir $(1))"; exit 1; fi; \
	if ! grep -qF "$$expected: " $(VIEWS_BAD_OUT)/mismatches_$(2).txt; then \
	  echo "check-views-bad: the check did not report $$expected"; exit 1; fi; \
	grep -F "$$expected: " $(VIEWS_BAD_OUT)/mismatches_$(2).txt; \
	echo "check-views-bad: $(notdir $(1)) failed as expected"
endef

# Show that the check catches one setup arc shifted in a copy of the slow late Liberty, and one output's early
# clock-to-output shifted 2 ps later in a copy of the fast early Liberty
VIEWS_BAD_OUT = $(VIEWS_CHECK_OUT)/bad
check-views-bad:
	@mkdir -p $(VIEWS_BAD_OUT)
	$(PYTHON_EXE) $(VIEWS_CASE) $(VIEWS_DIR)/gsu_slow_late.lib $(VIEWS_BAD_OUT)/gsu_slow_late_shifted.lib
	$(call read_views,slow,$(VIEWS_BAD_OUT),$(VIEWS_BAD_OUT)/gsu_slow_late_shifted.lib,)
	$(call expect_views_failure,$(VIEWS_CASE),slow)
	$(PYTHON_EXE) $(VIEWS_EARLY_CASE) $(VIEWS_DIR)/gsu_fast_early.lib $(VIEWS_BAD_OUT)/gsu_fast_early_shifted.lib
	$(call read_views,fast,$(VIEWS_BAD_OUT),,$(VIEWS_BAD_OUT)/gsu_fast_early_shifted.lib)
	$(call expect_views_failure,$(VIEWS_EARLY_CASE),fast)

.PHONY: check-views check-views-bad
