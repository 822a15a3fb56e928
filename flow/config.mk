FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = yarkergate_mag
export DESIGN_NICKNAME = yarkergate_mag
export PLATFORM = asap7

# sources
VERILOG_FILES ?= $(shell cd $(PROJECT_ROOT) && python3 -c 'import json; print(" ".join("$(PROJECT_ROOT)/" + f for f in json.load(open("design.json"))["files"]))')
export VERILOG_FILES
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/yarkergate_mag_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT
# no adder map: the kit's map rippled a 13-bit decrement through 12 half adders (-46.6 ps at global route,
# route-2); without it the flow's Kogge-Stone carry network reaches ABC, which maps it for delay
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
