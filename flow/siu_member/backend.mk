# The siu_member stages from the clock tree on: the level's own settings and those of flow/backend.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_DIR)/backend.mk

# CLOCK TREE
# Each clock gate's registers are split into clusters of at most 16 before the tree is built
# (siu_member_pre_cts.tcl), and the builder then builds the root nets alone, with the gates' clock
# pins clustered by 12 within 30 um. On run 26's placement, with the placement estimate, the
# latest sink at SS came at 290 ps instead of 357 ps.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/siu_member_pre_cts.tcl
export MEMBER_GATE_CLUSTER = 16
# and while a cluster spreads over more than 40 um (half perimeter), for the clock pin slew.
export MEMBER_GATE_SPAN = 40
# Each cluster gets a clock buffer, and a copy of the gate drives each group of up to 4 clusters
# within 60 um, since the gate-level model of run 32's 960 gate copies ran too slowly for
# sign-off (buffer; gate gives a copy to each cluster, as up to run 32).
export MEMBER_GATE_COPY ?= buffer
export MEMBER_GATE_GROUP ?= 4
export MEMBER_GATE_GROUP_SPAN ?= 60
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -clk_nets {core_clk rx_clk rx_clk_int} -macro_clustering_size 12 -macro_clustering_max_diameter 30
# Output ports get buffers of their own before the repair (siu_member_post_cts.tcl), and the repair
# keeps the shift budget at the receive chain's scan input (siu_member_flow_post_cts.sdc).
export POST_CTS_TCL = $(FLOW_SCRIPTS)/siu_member_post_cts.tcl
export POST_CTS_CONSTRAINTS = $(PROJECT_ROOT)/sdc/siu_member_flow_post_cts.sdc
export PORT_BUFFER = BUFx4f_ASAP7_75t_R
# The ungated registers' own tree (core_clk_regs) gets BUFx12f buffers and BUFx4f delay stages at
# its root until its mean arrival is within 5 ps of the gated registers' (balance_register_tree.tcl):
# in run 28 it came 57.5 ps early (port register skew 55.8 ps against 44.4 ps) with 74.9 ps of
# clock pin slew at TT behind BUFx8 leaves. On run 28's placement at the tree stage three stages
# brought it to 254.0 ps against 257.2 ps, and the skew from 90.1 to 83.6 ps at SS.
# Register leaves are copied beside each share of their registers where these spread over 40 um
# (siu_member_post_cts.tcl), for the clock pin slew.
export MEMBER_CLOCK_LEAF_SPAN ?= 40
# The chains are then stitched again in the order of a walk down the built tree
# (scan_restitch.tcl), since the gates and their buffers came after the chains.
export MEMBER_SCAN_RESTITCH ?= 1
export REGISTER_TREE_BUFFER = BUFx12f_ASAP7_75t_L
export REGISTER_TREE_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export REGISTER_TREE_TOLERANCE = 5
export REGISTER_TREE_DELAY_LIMIT = 6

# ROUTING
# Slew is repaired to 20% under the limits: the routed partition of run 17 read up to 0.342 ns at
# SS and 0.364 ns at FF on 76 pins against 0.32 ns, with repair to the limits themselves.
export SLEW_MARGIN = 20
# The repairs after the tree and after global routing estimate signal wires 15% heavier in
# resistance and capacitance than the platform does (rc_scale.tcl): on run 17's routed partition
# that factor brought the global routes' reading of the worst setup path from -36.0 to -109.4 ps,
# against -116.3 ps extracted. In run 24 the repair then left -54.0 ps and 0.60 ns in all at
# global routing by that reading, where the unscaled repair of the same placement left -73.4 ps
# and 5.21 ns.
export SIGNAL_RC_SCALE = 1.15
