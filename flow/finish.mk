# GSU scan stitching, clock tree, repair, routing and GDS

SHIFT_SDC ?= constraints/gsu_shift.sdc
FINISH_COMMON = $(PLACE_STAGE_DIR)/finish.tcl
ROUTE_CORES := 8
KLAYOUT ?= klayout
PYTHON_EXE ?= python3

export SHIFT_SDC

$(eval $(call place_stage,3_5_stitch,$(PLACE_RESULTS)/3_4_place.odb,$(FINISH_COMMON)))

stitch: 3_5_stitch

.PHONY: stitch
