# The siu_top stages from the clock tree on: the level's own settings and those of flow/backend.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_DIR)/backend.mk

# CLOCK TREE
# SRAM clock pins are hung on the ungated tree after it is built, at a buffer within 60 um, and
# balanced to 104 ps before the registers at the slow corner. Cells shrink to about half at the fast
# corner while wire delay does not, so 88 ps at SS came to about 43 ps at FF with the SRAM buffer's
# wire, under the 45 ps asked at FF (clock plan review, C4).
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/siu_top_pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/siu_top_post_cts.tcl
export SRAM_CLOCK_OFFSET = 104
export SRAM_CLOCK_REACH = 60
export SRAM_CLOCK_MARGIN = 50
# With SRAM_CLOCK_ROUNDS > 0, once its buffer is in, an SRAM that would come more than
# SRAM_CLOCK_TOLERANCE ps (SS) after its target moves to an earlier tap by its measured stage
# delay, in up to that many rounds, so that no SRAM sets the balance target. It is off (0) in the
# build that is signed off, whose tree predates it; run 36 made it with 4 rounds.
export SRAM_CLOCK_ROUNDS ?= 0
export SRAM_CLOCK_TOLERANCE = 2
# The registers that the host inputs reach are balanced to HOST_IN_CLOCK_OFFSET ps (SS) before the
# registers, about 60 ps at FF, or less where their own arrival leaves less room below the latest
# sink (siu_top_post_cts.tcl): the hold of a host input at FF then needs few buffers against
# sign-off's 10% of OCV between the reference's clock path and the port register's, and setup at
# SS keeps room for the path from the port.
export HOST_IN_CLOCK_OFFSET = 100
# With TOP_CLOCK_TRUNK = 1 the partitions' core_clk pins leave the builder's tree and get an H-tree
# of BUFx12f from the root mux, a repeater at most every 110 um and a leaf buffer 4 um from each
# pin, and each unit tap joins the trunk where its subtree meets the partitions' registers
# (siu_top_trunk.tcl). The tree is planned with M7's wires, and the top's clock nets are routed on
# M6 and M7 (siu_top_pre_global_route.tcl). On run 27's placement the pins were reached at 461 ps
# at SS, against 553 ps planned on M5.
export TOP_CLOCK_TRUNK ?= 1
export TOP_CLOCK_PLAN_LAYER = M7
export TOP_CLOCK_ROUTE_LAYERS = M6-M7
export TRUNK_JOIN_DELAY = 40
export TRUNK_JOIN_REACH = 120
# UNIT TAPS, GATE CLONES AND SCAN ORDER (run 21)
# Each unit's sinks hang behind a tap buffer of their own at the unit's centre (units of fewer than
# TOP_CLOCK_UNIT_MIN sinks share one), and the tree builder builds below the taps and the clock
# gates only; a clock gate with more than TOP_CLOCK_GATE_FANOUT registers is cloned beside each
# share of them (siu_top_pre_cts.tcl). After the balance the chains are stitched again in the
# order of a walk down the tree (scan_restitch.tcl). At the tree stage of run 21 they took the
# worst hold from -66.5 to +0.8 ps at SS and from -87.3 to -13.5 ps at FF, and the hold buffers
# from 750.7 to 632.3 um2. Each can be set to 0 to leave it out.
export TOP_CLOCK_UNITS ?= 1
export TOP_CLOCK_UNIT_MIN = 16
# Units whose sinks spread wider than TOP_CLOCK_UNIT_SPAN (um, half perimeter) get a tap for each
# share of them (siu_top_pre_cts.tcl); 0 leaves one tap a unit. The delay units reach from the
# middle band to their partitions' SRAMs (u_delay_unit7 from x = 305 to 715 um), and one tap at
# the centre took their subtrees to 388 to 413 ps. At 150 um, on a placed trial, 45 taps took the
# deepest to 196.5 ps.
export TOP_CLOCK_UNIT_SPAN ?= 150
export TOP_CLOCK_UNIT_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_CLOCK_GATE_FANOUT ?= 16
# A gate's share is also split while its registers spread over 40 um (half perimeter), as in the
# partition: on run 30's placement at the tree stage, a clone of u_host_if's gate _3870_ drove
# registers 114 um east of it and a balance buffer 39 um west of it, 122 ps of clock pin slew at
# TT by the placement estimate.
export TOP_CLOCK_GATE_SPAN ?= 40
# Gates and clones drive their registers straight, sized for their count, as in the partition.
export TOP_CLOCK_GATE_DIRECT ?= 1
export TOP_SCAN_RESTITCH ?= 1
# Register leaves: each buffer that drives registers alone is a BUFx12f, copied beside each share
# of its registers where they spread over 40 um (siu_top_post_cts.tcl), for the clock pin slew.
export TOP_CLOCK_LEAF_SPAN ?= 40
export TOP_CLOCK_LEAF_BUFFER = BUFx12f_ASAP7_75t_L
# A leaf that also drives a dummy load gets a buffer beside each share of its registers that lies
# more than 40 um away (siu_top_post_cts.tcl): run 30's 13 clock pins over the slew limit sat
# 80 um from such a leaf.
export TOP_CLOCK_LEAF_REACH ?= 40
# Delay cells let in for the hold repair after the tree (siu_top_post_cts.tcl); empty: none. With
# HB4xp67 and HB3xp67 the hold buffers of run 21 fell to 305.2 um2, but the repair stopped at
# -42.1 ps at SS, so they stay out.
export TOP_HOLD_CELLS ?=
export TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export TRUNK_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export TRUNK_SPACING = 110
export TRUNK_DELAY_LIMIT = 0
export TRUNK_LEAF_GAP = 4
export TRUNK_COLUMN_SPREAD = 50

# REPAIR
# Slew is repaired to 20% under the limits, as in the partition since run 25 (76 pins over
# 0.32 ns at SS in run 22's partition, 5 in run 25's): run 22's routed top read 8 pins over the
# limit at SS (worst 0.352 ns at u_host_if) with repair to the limits themselves. Run 28's routed
# top, repaired to 20% under, still read 56 pins over at SS (up to 0.362 ns on long nets of
# u_cfg_fanout and the delay units), so the top is repaired to 30% under.
export SLEW_MARGIN = 30
# FINISHING
# The partition's GDS is merged into the top's. The SRAMs have no layout in the platform.
export ADDITIONAL_GDS = $(WORK_HOME)/../siu_member/results/asap7/siu_member/base/6_final.gds

# CLOCK BALANCE
# The builder's delay chains are replaced by chains of BUFx4f (about 22 ps each at SS), with a
# BUFx12f next to the loads where a chain drives several pins or a partition
# (siu_top_balance_tree.tcl).
export BALANCE_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export BALANCE_DRIVE_BUFFER = BUFx12f_ASAP7_75t_L
export BALANCE_FIRST_STEP = 25
export PORT_BUFFER = BUFx4f_ASAP7_75t_R
