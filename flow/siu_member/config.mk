FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = siu_member
export DESIGN_NICKNAME = siu_member

include $(FLOW_DIR)/common.mk

export SDC_FILE ?= $(PROJECT_ROOT)/sdc/siu_member_flow.sdc

# FLOORPLAN
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.60

# SCAN
export SCAN_CORE_CHAINS = 3
export SCAN_RX_CHAINS = 1
