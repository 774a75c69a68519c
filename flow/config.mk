# Gather-scatter unit, ORFS settings

GSU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Design
export DESIGN_NAME = gsu
export DESIGN_NICKNAME = gsu
export PLATFORM = asap7

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(GSU_ROOT)/rtl/*.sv))
export SDC_FILE = $(GSU_ROOT)/constraints/gsu_func.sdc
export GSU_CONSTRAINTS = $(GSU_ROOT)/constraints

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                        $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                        $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram7_256x34.lib \
                        $(LIB_DIR)/fakeram7_128x64.lib \
                        $(LIB_DIR)/fakeregfile_64x64.lib

# The register file has no layout in the kit, so allow its empty GDS cell.
export GDS_ALLOW_EMPTY = fake.*

# Libraries: LVT first, so flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
# Map adders as plain logic and leave ABC's generic pass out, because the
# kit's full-adder cells and the default mapping miss the clock at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export ABC_CLOCK_PERIOD_IN_PS = 943

# Keep the RTL's register names and encodings on the flops, so that the
# sign-off can pair every flop with its register. This needs the state machines
# left as written and the flop arrays mapped before their words are merged.
export SYNTH_CANONICALIZE_TCL = $(GSU_ROOT)/flow/synth_names.tcl
