# The siu_top stages from the clock tree on: the level's own settings and those of flow/backend.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_DIR)/backend.mk

# CLOCK TREE
# SRAM clock pins are hung on the ungated tree after it is built, at a buffer within 60 um, and
# balanced to 88 ps before the registers at the slow corner (at least 45 ps at the fast corner).
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/siu_top_pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/siu_top_post_cts.tcl
export SRAM_CLOCK_OFFSET = 88
export SRAM_CLOCK_REACH = 60
export SRAM_CLOCK_MARGIN = 50
# With TOP_CLOCK_TRUNK = 1 the partitions' core_clk pins leave the builder's tree and get an H-tree
# of BUFx12f from the root mux, a repeater at most every 110 um and a leaf buffer 4 um from each
# pin, and the register tree is delayed
# at its root by BUFx4f stages (at most 40) to meet the partitions' registers (siu_top_trunk.tcl).
export TOP_CLOCK_TRUNK ?= 0
export TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export TRUNK_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export TRUNK_SPACING = 110
export TRUNK_DELAY_LIMIT = 40
export TRUNK_LEAF_GAP = 4
export TRUNK_COLUMN_SPREAD = 50

# FINISHING
# The partition's GDS is merged into the top's. The SRAMs have no layout in the platform.
export ADDITIONAL_GDS = $(MEMBER_VIEWS)/6_final.gds

# CLOCK BALANCE
# The builder's delay chains are replaced by chains of BUFx4f (about 22 ps each at SS), with a
# BUFx12f next to the loads where a chain drives several pins or a partition
# (siu_top_balance_tree.tcl).
export BALANCE_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export BALANCE_DRIVE_BUFFER = BUFx12f_ASAP7_75t_L
export BALANCE_FIRST_STEP = 25
export PORT_BUFFER = BUFx4f_ASAP7_75t_R
