FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = siu_top
export DESIGN_NICKNAME = siu_top

include $(FLOW_DIR)/common.mk

export SDC_FILE ?= $(PROJECT_ROOT)/sdc/siu_top_func.sdc

# HARDENED PARTITION AND SRAM
MEMBER_VIEWS ?= $(WORK_HOME)/../siu_member/results/asap7/siu_member/base/flow_views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(MEMBER_VIEWS)/siu_member.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(MEMBER_VIEWS)/siu_member_slow.lib
export MACRO_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(MEMBER_VIEWS)/siu_member_slow.lib
export MACRO_FAST_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(MEMBER_VIEWS)/siu_member_fast.lib
export HARDENED_PARAMETERS = PATTERN_DEPTH

# FLOORPLAN
export CORE_MARGIN = 1.08
export PORT_STRIP = 6.48
export PARTITION_CHANNEL = 10.8
export WEST_END = 43.2
export SRAM_CHANNEL = 21.6
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/siu_top_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/siu_top_clock_root.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60

# SCAN
export SCAN_CORE_CHAINS = 2
export SCAN_RX_CHAINS = 0
