FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8

RTL_DIR ?= $(FLOW_ROOT)/rtl
MEMBER_SDC ?= $(FLOW_ROOT)/sdc/siu_member_flow.sdc
TOP_SDC ?= $(firstword $(wildcard $(FLOW_ROOT)/sdc/siu_top_flow.sdc) $(FLOW_ROOT)/sdc/siu_top_func.sdc)

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

MEMBER_WORK = $(FLOW_BUILD)/siu_member
MEMBER_RESULTS = $(MEMBER_WORK)/results/asap7/siu_member/base
MEMBER_LOGS = $(MEMBER_WORK)/logs/asap7/siu_member/base
TOP_WORK = $(FLOW_BUILD)/siu_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/siu_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/siu_top/base

FLOW_RTL = $(sort $(wildcard $(RTL_DIR)/*.sv))
FLOW_COMMON = $(FLOW_DIR)/common.mk
FLOW_SYNTH_SCRIPTS = $(addprefix $(FLOW_DIR)/scripts/,synth.tcl clock_gate_always_on.v)
# The settings that key every stage. The thread count is not among them: in run 33 the partition's
# synthesis, placement and tree stage made with 7 and with 8 threads logged the same 163 figures
# (every placement iteration's wire length and overflow, the tree's arrivals, the repairs), and a
# top built with another thread count than its partition's had rebuilt the partition's front end
# in the folder where the partition was being routed.
FLOW_SETTINGS = RTL_DIR=$(RTL_DIR) DONT_USE_CELLS=$(FLOW_DONT_USE)

# $(call orfs,LEVEL,SDC,TARGETS)
orfs = mkdir -p $(FLOW_BUILD)/$(1) && $(MAKE) --no-print-directory -C $(FLOW_BUILD)/$(1) \
  -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  NUM_CORES=$(FLOW_THREADS) RTL_DIR=$(RTL_DIR) SDC_FILE=$(2) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' $(3)

# Stages from the clock tree on read the level's backend.mk, which adds flow/backend.mk.
# $(call orfs_be,LEVEL,SDC,TARGETS)
orfs_be = $(call orfs,$(1),$(2),$(3) DESIGN_CONFIG=$(FLOW_DIR)/$(1)/backend.mk)
BACKEND_COMMON = $(FLOW_DIR)/backend.mk $(addprefix $(FLOW_DIR)/scripts/,pre_cts.tcl post_cts.tcl balance_register_tree.tcl rc_scale.tcl place_split.tcl clock_leaf_split.tcl)
GRT_SCRIPTS = $(addprefix $(FLOW_DIR)/scripts/,pre_global_route.tcl rc_scale.tcl)
# The routed database gets one timing ECO on extracted parasitics before fill. The 5 ps of hold
# margin there covers the few picoseconds by which flat timing reads a partition's hold worse.
ECO_SCRIPTS = $(addprefix $(FLOW_DIR)/scripts/,eco_extract.tcl eco_route.tcl eco_vt.tcl eco_vt_apply.py)
# The partition's ECO (MEMBER_ECO=1) repairs slew, setup and hold on the extracted routed layout.
# In run 13 it took setup from -145.2 to -12.1 ps and mended slew and hold, but its routing stopped
# on a pin without access point (DRT-1231 on u_overwrite/out_data[52]'s SE, a net it had not
# touched), and routing every signal net again stalled at 5,006 violations. Its routing now takes
# the wires off the named cell's nets and starts again (eco_route.tcl). In run 17 the repair took
# setup from -116.3 to -3.6 ps (290 cells resized, 21 slew and 31 hold buffers), the second
# attempt passed the same pin, but the routing of 674 nets left 13,584 violations after the
# first pass and 5,803 after the second, and was stopped after 45 minutes; the cause is not
# known yet (the resized cells' new pin shapes under untouched wires are suspected). That ECO
# stays out. With MEMBER_ECO=vt the ECO swaps threshold-voltage views alone (eco_vt.tcl), which
# share one layout, so nothing is routed again: in run 20 it took setup from -116.3 to -62.6 ps.
# With MEMBER_ECO=vt+hold, the default, the swaps are followed by hold buffers alone on the same
# extracted layout, and only their nets are routed again (eco_route.tcl, ECO_REPAIR=hold).
MEMBER_ECO ?= vt+hold
ECO_SETTINGS = ECO_HOLD_MARGIN=5 MEMBER_ECO=$(MEMBER_ECO)
# The top's full ECO (TOP_ECO=1) repairs setup only, and is left out: its setup misses came from
# clock skew that no data-path repair mends (an SRAM input launched from a register clocked 480 ps
# after the SRAM, run 14). With TOP_ECO=vt the top gets the partition's threshold-voltage swaps on
# its extracted routed layout (eco_vt.tcl), which move no pin and route nothing again: run 30's
# routed top missed setup only on host port paths (-16.5 ps into u_host_if/port_beat behind hold
# buffers, -12.9 ps out of u_host_if/read_data[7]), which faster cells on those paths can mend.
# TOP_ECO=vt+hold, the default, adds the hold buffers as in the partition: run 31's routed top
# missed hold at FF by up to 6.7 ps on 8 endpoints (u_group_pace/lead_out[27] to
# u_delay_unit2/lead_q[7], and host input port registers), which swaps cannot mend. Its router
# goes over the whole block again, about as long as the level's own routing (run 32).
# The top's hold ECO repairs slew first (eco_route_slew.tcl): run 33's routed top read 31 pins over
# the 0.32 ns limit at SS by sign-off, all loads of one placement buffer in u_delay_unit5 (a BUFx10
# on 116 pins) that the repair of global routing had left, which only the routed parasitics show.
TOP_ECO ?= vt+hold
TOP_ECO_HOLD_MARGIN = 5
TOP_ECO_SETTINGS = ECO_HOLD_MARGIN=$(if $(filter vt+hold,$(TOP_ECO)),$(TOP_ECO_HOLD_MARGIN),-1000) TOP_ECO=$(TOP_ECO)
# After the hold repair it adds the hold buffers that flow/siu_top/eco_hold_pins.txt names, for
# endpoints that sign-off read under 0 where the flow's timing read them above its margin (run 34).
TOP_ECO_HOLD_PINS ?= $(FLOW_DIR)/siu_top/eco_hold_pins.txt
# With TOP_CLOCK_TRIM=1, before the hold buffers, threshold-voltage swaps of the trunk's buffers
# narrow the spread of the partitions' core_clk pins on the extracted layout as it adds to the
# register skew across the levels, toward the arrival at which the partitions' latest registers
# meet the top's (the view's clock tree path with the SDC's late cell derate), until the pins lie
# within TOP_CLOCK_TRIM_TOLERANCE ps at SS (eco_clock_trim.tcl): the trunk was balanced on
# placement estimates. Run 36 made it on a new tree, run 37 on run 35's routed top, which is the
# build that is signed off.
TOP_CLOCK_TRIM ?= 1
TOP_CLOCK_TRIM_TOLERANCE = 4
TOP_CLOCK_TRIM_SWAPS = 16
TOP_CLOCK_TRIM_DERATE = 1.05
ifeq ($(TOP_CLOCK_TRIM),1)
TOP_ECO_SETTINGS += ECO_CLOCK_TRIM_TOLERANCE=$(TOP_CLOCK_TRIM_TOLERANCE) ECO_CLOCK_TRIM_SWAPS=$(TOP_CLOCK_TRIM_SWAPS) \
  ECO_CLOCK_TRIM_DERATE=$(TOP_CLOCK_TRIM_DERATE)
endif
TOP_ECO_SCRIPTS = $(ECO_SCRIPTS) $(addprefix $(FLOW_DIR)/scripts/,eco_route_slew.tcl eco_clock_trim.tcl \
  siu_top_balance_tree.tcl) $(TOP_ECO_HOLD_PINS)

# $(call eco_swaps,LEVEL,SDC,RESULTS,OUTPUT[,TRIM]) extracts the routed layout and makes the
# threshold-voltage swaps on it, into OUTPUT. With TRIM, the settings of the top's partition clock
# pin trim, eco_clock_trim.tcl adds its swaps after them, and both lists are made in one pass.
define eco_swaps
	$(call orfs_be,$(1),$(2),run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract)
	$(call orfs_be,$(1),$(2),run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=5_2_eco_vt)
	$(if $(5),$(call orfs_be,$(1),$(2),run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_clock_trim.tcl RUN_LOG_NAME_STEM=5_2_eco_clock_trim $(5)))
	cat $(3)/5_2_eco_vt_swaps.txt $(if $(5),$(3)/5_2_eco_clock_trim.txt) > $(3)/5_2_eco_swaps.txt
	openroad -python -exit $(FLOW_DIR)/scripts/eco_vt_apply.py $(3)/5_2_route_base.odb \
	  $(3)/5_2_eco_swaps.txt $(3)/$(4)
endef

# $(call eco_hold,LEVEL,SDC,SETTINGS[,SCRIPT]) adds hold buffers alone to the swapped layout, by
# eco_route.tcl or by SCRIPT.
define eco_hold
	$(call orfs_be,$(1),$(2),run RUN_SCRIPT=$(FLOW_DIR)/scripts/$(or $(4),eco_route.tcl) RUN_LOG_NAME_STEM=5_2_eco_hold \
	  ECO_INPUT=5_2_route_vt.odb ECO_REPAIR=hold $(3))
endef

# A stage's hash covers the content of its inputs and the settings, and is rewritten only when it
# changes, so a stage reruns on new content and never on a new date alone.
define input_hash
	@mkdir -p $(dir $@)
	@{ echo '$(FLOW_SETTINGS) $(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: member-synth member-floorplan member-gpl member-place member-abstract member-gpl-check member-gpl-check-bad
.PHONY: top-synth top-floorplan top-gpl top-place top-gpl-check flow-check flow-check-member flow-check-top flow-check-bad
.PHONY: member-cts member-grt member-route member-eco member-final top-cts top-grt top-route top-eco top-final member-route-image top-route-image
.PHONY: member-image top-image member-slack top-slack
.PHONY: FORCE
FORCE:

# PARTITION
member-synth: $(MEMBER_WORK)/stamps/synth.done
member-floorplan: $(MEMBER_WORK)/stamps/floorplan.done
member-gpl: $(MEMBER_WORK)/stamps/gpl.done
member-place: $(MEMBER_WORK)/stamps/place.done
member-abstract: $(MEMBER_WORK)/stamps/abstract.done

# Elaboration is cheap and its output holds only the RTL that the level uses, so synthesis
# is keyed on that and not on every file in the RTL folder. The stock elaboration step is
# replaced because the top must drop the hardened partition's parameters before its check.
$(MEMBER_WORK)/stamps/elaborate.hash: FORCE
	$(call input_hash,$(FLOW_RTL) $(FLOW_COMMON) $(FLOW_DIR)/siu_member/config.mk \
	  $(FLOW_DIR)/scripts/elaborate.tcl,$(MEMBER_SDC))

$(MEMBER_WORK)/stamps/elaborate.done: $(MEMBER_WORK)/stamps/elaborate.hash
	mkdir -p $(MEMBER_RESULTS) $(MEMBER_LOGS) $(MEMBER_WORK)/objects/asap7/siu_member/base
	$(call orfs,siu_member,$(MEMBER_SDC),$(MEMBER_RESULTS)/clock_period.txt run-yosys \
	  RUN_YOSYS_ARGS='-q -l $(MEMBER_LOGS)/1_1_elaborate.log -c $(FLOW_DIR)/scripts/elaborate.tcl')
	cp $< $@

$(MEMBER_WORK)/stamps/synth.hash: $(MEMBER_WORK)/stamps/elaborate.done FORCE
	$(call input_hash,$(MEMBER_RESULTS)/1_1_yosys_canonicalize.rtlil $(FLOW_COMMON) \
	  $(FLOW_DIR)/siu_member/config.mk $(FLOW_SYNTH_SCRIPTS) $(MEMBER_SDC),$(MEMBER_SDC))

$(MEMBER_WORK)/stamps/synth.done: $(MEMBER_WORK)/stamps/synth.hash
	$(call orfs,siu_member,$(MEMBER_SDC),do-yosys do-1_synth)
	cp $< $@

$(MEMBER_WORK)/stamps/floorplan.hash: $(MEMBER_WORK)/stamps/synth.done FORCE
	$(call input_hash,$< $(FLOW_COMMON) $(FLOW_DIR)/siu_member/config.mk \
	  $(addprefix $(FLOW_DIR)/scripts/,siu_member_floorplan.tcl siu_member_pins.tcl pin_util.tcl siu_member_pdn.tcl scan_swap.tcl))

$(MEMBER_WORK)/stamps/floorplan.done: $(MEMBER_WORK)/stamps/floorplan.hash
	$(call orfs,siu_member,$(MEMBER_SDC),do-floorplan)
	cp $< $@

$(MEMBER_WORK)/stamps/gpl.hash: $(MEMBER_WORK)/stamps/floorplan.done FORCE
	$(call input_hash,$< $(FLOW_COMMON) $(FLOW_DIR)/siu_member/config.mk $(addprefix $(FLOW_DIR)/scripts/,post_global_place.tcl scan_stitch.tcl scan_util.tcl))

$(MEMBER_WORK)/stamps/gpl.done: $(MEMBER_WORK)/stamps/gpl.hash
	$(call orfs,siu_member,$(MEMBER_SDC),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	cp $< $@

$(MEMBER_WORK)/stamps/place.hash: $(MEMBER_WORK)/stamps/gpl.done FORCE
	$(call input_hash,$< $(FLOW_COMMON) $(FLOW_DIR)/siu_member/config.mk $(FLOW_DIR)/scripts/post_detail_place.tcl)

$(MEMBER_WORK)/stamps/place.done: $(MEMBER_WORK)/stamps/place.hash
	$(call orfs,siu_member,$(MEMBER_SDC),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	cp $< $@

# CLOCK TREE, ROUTING AND FINISHING
member-cts: $(MEMBER_WORK)/stamps/cts.done
member-grt: $(MEMBER_WORK)/stamps/grt.done
member-route: $(MEMBER_WORK)/stamps/route.done
member-eco: $(MEMBER_WORK)/stamps/eco.done
member-final: $(MEMBER_WORK)/stamps/final.done

MEMBER_BACKEND = $(FLOW_DIR)/siu_member/backend.mk $(BACKEND_COMMON) $(FLOW_DIR)/scripts/siu_member_pre_cts.tcl $(FLOW_DIR)/scripts/siu_member_post_cts.tcl \
  $(addprefix $(FLOW_DIR)/scripts/,scan_restitch.tcl scan_util.tcl) $(FLOW_ROOT)/sdc/siu_member_flow_post_cts.sdc

$(MEMBER_WORK)/stamps/cts.hash: $(MEMBER_WORK)/stamps/place.done FORCE
	$(call input_hash,$< $(MEMBER_BACKEND),$(MEMBER_SDC))

$(MEMBER_WORK)/stamps/cts.done: $(MEMBER_WORK)/stamps/cts.hash
	$(call orfs_be,siu_member,$(MEMBER_SDC),do-4_1_cts do-4_cts)
	cp $< $@

$(MEMBER_WORK)/stamps/grt.hash: $(MEMBER_WORK)/stamps/cts.done FORCE
	$(call input_hash,$< $(GRT_SCRIPTS))

$(MEMBER_WORK)/stamps/grt.done: $(MEMBER_WORK)/stamps/grt.hash
	$(call orfs_be,siu_member,$(MEMBER_SDC),do-5_1_grt)
	cp $< $@

$(MEMBER_WORK)/stamps/route.hash: $(MEMBER_WORK)/stamps/grt.done FORCE
	$(call input_hash,$<)

$(MEMBER_WORK)/stamps/route.done: $(MEMBER_WORK)/stamps/route.hash
	$(call orfs_be,siu_member,$(MEMBER_SDC),do-5_2_route)
	cp $(MEMBER_RESULTS)/5_2_route.odb $(MEMBER_RESULTS)/5_2_route_base.odb
	cp $< $@

$(MEMBER_WORK)/stamps/eco.hash: $(MEMBER_WORK)/stamps/route.done FORCE
	$(call input_hash,$< $(ECO_SCRIPTS),$(ECO_SETTINGS))

$(MEMBER_WORK)/stamps/eco.done: $(MEMBER_WORK)/stamps/eco.hash
ifeq ($(MEMBER_ECO),vt)
	$(call eco_swaps,siu_member,$(MEMBER_SDC),$(MEMBER_RESULTS),5_2_route.odb)
else ifeq ($(MEMBER_ECO),vt+hold)
	$(call eco_swaps,siu_member,$(MEMBER_SDC),$(MEMBER_RESULTS),5_2_route_vt.odb)
	$(call eco_hold,siu_member,$(MEMBER_SDC),$(ECO_SETTINGS))
else ifneq ($(MEMBER_ECO),0)
	$(call orfs_be,siu_member,$(MEMBER_SDC),run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract)
	$(call orfs_be,siu_member,$(MEMBER_SDC),run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco $(ECO_SETTINGS))
else
	cp $(MEMBER_RESULTS)/5_2_route_base.odb $(MEMBER_RESULTS)/5_2_route.odb
endif
	$(call orfs_be,siu_member,$(MEMBER_SDC),do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $< $@

# RECEIVE CHAIN ENDS
# After the ECO, a core_clk flop is moved to each end of the receive chain (chain 3), so that the
# partition's view times scan_in[3] and scan_out[3] against core_clk in shift as in functional
# mode (scan_chain_ends.tcl). The changed shift paths get hold buffers, on the shift constraints.
SCAN_ENDS_SCRIPTS = $(addprefix $(FLOW_DIR)/scripts/,scan_chain_ends.tcl scan_util.tcl) $(FLOW_ROOT)/sdc/siu_member_shift.sdc
SCAN_ENDS_SETTINGS = SCAN_ENDS_SDC=$(FLOW_ROOT)/sdc/siu_member_shift.sdc SCAN_ENDS_WINDOW=15 SCAN_ENDS_HOLD_MARGIN=10 \
  SCAN_ENDS_PORT_MARGIN=30 SCAN_ENDS_HOLD_CELL=BUFx2_ASAP7_75t_R SCAN_ENDS_HOLD_LIMIT=12 SCAN_ENDS_ROUTE_TRIES=6

$(MEMBER_WORK)/stamps/scan_ends.hash: $(MEMBER_WORK)/stamps/eco.done FORCE
	$(call input_hash,$< $(SCAN_ENDS_SCRIPTS),$(SCAN_ENDS_SETTINGS))

$(MEMBER_WORK)/stamps/scan_ends.done: $(MEMBER_WORK)/stamps/scan_ends.hash
	$(call orfs_be,siu_member,$(MEMBER_SDC),run RUN_SCRIPT=$(FLOW_DIR)/scripts/scan_chain_ends.tcl \
	  RUN_LOG_NAME_STEM=5_4_scan_ends $(SCAN_ENDS_SETTINGS))
	cp $(MEMBER_RESULTS)/5_4_scan_ends.odb $(MEMBER_RESULTS)/5_route.odb
	cp $< $@

$(MEMBER_WORK)/stamps/final.hash: $(MEMBER_WORK)/stamps/scan_ends.done FORCE
	$(call input_hash,$<)

$(MEMBER_WORK)/stamps/final.done: $(MEMBER_WORK)/stamps/final.hash
	$(call orfs_be,siu_member,$(MEMBER_SDC),do-finish do-gds)
	cp $< $@

# Sign-off times the top at the typical corner too, so the partition gets a typical view.
ABSTRACT_CORNERS = slow typical fast

# The views that sign-off and the top's ECO read come from the finished partition.
ABSTRACT_STAGE ?= 6_final
ABSTRACT_AFTER = $(if $(filter 3_place,$(ABSTRACT_STAGE)),place,$(if $(filter 4_cts,$(ABSTRACT_STAGE)),cts,final))

$(MEMBER_WORK)/stamps/abstract.hash: $(MEMBER_WORK)/stamps/$(ABSTRACT_AFTER).done FORCE
	$(call input_hash,$< $(FLOW_DIR)/scripts/write_abstract.tcl,$(ABSTRACT_CORNERS) $(ABSTRACT_STAGE))

# One corner a session, so that each view keeps its own clock-to-output.
$(MEMBER_WORK)/stamps/abstract.done: $(MEMBER_WORK)/stamps/abstract.hash
	$(call orfs,siu_member,$(MEMBER_SDC),run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_STAGE=$(ABSTRACT_STAGE) CORNERS=slow)
	$(call orfs,siu_member,$(MEMBER_SDC),run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_typical ABSTRACT_STAGE=$(ABSTRACT_STAGE) CORNERS=typical)
	$(call orfs,siu_member,$(MEMBER_SDC),run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_fast ABSTRACT_STAGE=$(ABSTRACT_STAGE) CORNERS=fast)
	cp $< $@

# VIEWS FOR THE TOP'S FLOW
# The top is placed, given its tree and routed on views of the partition's stage TOP_VIEWS_STAGE,
# in a folder of their own; its ECO and finishing stages read the finished partition's views, as
# sign-off does. The top's tree is balanced on the finished partition's views: on the tree stage's
# (4_cts), which let the top be built while the partition was routed, run 33's top came out with
# 187.7 ps of flat register skew. When the stage is the finished partition's, its views are copied
# rather than written again.
TOP_VIEWS_STAGE ?= 6_final
TOP_VIEWS_COPY = $(filter $(ABSTRACT_STAGE),$(TOP_VIEWS_STAGE))
TOP_VIEWS_AFTER = $(if $(TOP_VIEWS_COPY),abstract,$(if $(filter 3_place,$(TOP_VIEWS_STAGE)),place,$(if $(filter 4_cts,$(TOP_VIEWS_STAGE)),cts,final)))
MEMBER_FLOW_VIEWS = $(MEMBER_RESULTS)/flow_views

$(MEMBER_WORK)/stamps/views.hash: $(MEMBER_WORK)/stamps/$(TOP_VIEWS_AFTER).done FORCE
	$(call input_hash,$< $(FLOW_DIR)/scripts/write_abstract.tcl,$(ABSTRACT_CORNERS) $(TOP_VIEWS_STAGE))

$(MEMBER_WORK)/stamps/views.done: $(MEMBER_WORK)/stamps/views.hash
	mkdir -p $(MEMBER_FLOW_VIEWS)
	$(if $(TOP_VIEWS_COPY),cp $(MEMBER_RESULTS)/siu_member.lef $(foreach corner,$(ABSTRACT_CORNERS),$(MEMBER_RESULTS)/siu_member_$(corner).lib) $(MEMBER_FLOW_VIEWS)/,\
	  $(foreach corner,$(ABSTRACT_CORNERS),$(call orfs,siu_member,$(MEMBER_SDC),run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) ABSTRACT_STAGE=$(TOP_VIEWS_STAGE) ABSTRACT_DIR=$(MEMBER_FLOW_VIEWS) CORNERS=$(corner)) &&) true)
	cp $< $@

# SLACK AT THE SLOW CORNER
member-slack:
	$(call orfs,siu_member,$(MEMBER_SDC),run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_slack.tcl \
	  RUN_LOG_NAME_STEM=slack REPORT_STAGE=3_place CORNERS=slow)

top-slack:
	$(call orfs,siu_top,$(TOP_SDC),run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_slack.tcl \
	  RUN_LOG_NAME_STEM=slack REPORT_STAGE=3_place CORNERS=slow)

# PICTURES
# The GUI cannot write images without a display here, so KLayout draws the placed DEF.
# Cell density is drawn in square bins, BINS of them along the long side.
# $(call picture,LEVEL,SDC,LEFS,BINS)
picture = $(call orfs,$(1),$(2),run RUN_SCRIPT=$(FLOW_DIR)/scripts/save_layout.tcl RUN_LOG_NAME_STEM=image IMAGE_STAGE=3_place) && \
  klayout -zz -r $(FLOW_DIR)/scripts/layout_image.py -rd def_file=$(FLOW_BUILD)/$(1)/objects/asap7/$(1)/base/3_place.def \
    -rd lefs="$(3)" -rd bins=$(4) -rd out=$(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base/3_place.png -rd width=1600 -rd height=800

PLATFORM_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

member-image:
	$(call picture,siu_member,$(MEMBER_SDC),$(PLATFORM_LEFS),60)

top-image:
	$(call picture,siu_top,$(TOP_SDC),$(PLATFORM_LEFS) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(MEMBER_FLOW_VIEWS)/siu_member.lef,120)

# Pictures of the streamed layouts: M4 to M7 of the final GDS (gds_image.py).
gds_picture = klayout -zz -r $(FLOW_DIR)/scripts/gds_image.py -rd gds=$(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/6_final.gds \
  -rd out=$(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base/6_final.png -rd width=1600 -rd height=800 -rd layers=40,50,60,70

member-route-image:
	$(call gds_picture,siu_member)

top-route-image:
	$(call gds_picture,siu_top)

# CI GATES
member-gpl-check: member-gpl
	$(call orfs,siu_member,$(MEMBER_SDC),run RUN_SCRIPT=$(FLOW_DIR)/scripts/gate_placement.tcl \
	  RUN_LOG_NAME_STEM=gate_3_3 GATE_STAGE=3_3_place_gp)

# Each bad case must fail the gate that its name gives, floorplan_bad_gate_GATE.
GATE_BAD_CASES = $(sort $(wildcard $(FLOW_ROOT)/tests/cases/floorplan_bad_gate_*))

member-gpl-check-bad: member-gpl
	@for bad in $(GATE_BAD_CASES); do \
	  gate=$$(basename $$bad | sed 's/floorplan_bad_gate_//; s/[.].*//'); \
	  if $(call orfs,siu_member,$(MEMBER_SDC),run RUN_SCRIPT=$(FLOW_DIR)/scripts/gate_placement.tcl \
	      RUN_LOG_NAME_STEM=gate_bad_$$gate GATE_STAGE=3_3_place_gp GATE_EXTRA=$$bad) 2>&1 \
	      | grep -q "Placement gates failed: .*$$gate"; then \
	    echo "PASS  gate $$gate failed on $$(basename $$bad)"; \
	  else \
	    echo "FAIL  gate $$gate did not fail on $$(basename $$bad)"; exit 1; \
	  fi; \
	done

# TOP
top-synth: $(TOP_WORK)/stamps/synth.done
top-floorplan: $(TOP_WORK)/stamps/floorplan.done
top-gpl: $(TOP_WORK)/stamps/gpl.done
top-place: $(TOP_WORK)/stamps/place.done

top-gpl-check: top-gpl
	$(call orfs,siu_top,$(TOP_SDC),run RUN_SCRIPT=$(FLOW_DIR)/scripts/gate_placement.tcl \
	  RUN_LOG_NAME_STEM=gate_3_3 GATE_STAGE=3_3_place_gp)

$(TOP_WORK)/stamps/elaborate.hash: $(MEMBER_WORK)/stamps/views.done FORCE
	$(call input_hash,$< $(FLOW_RTL) $(FLOW_COMMON) $(FLOW_DIR)/siu_top/config.mk \
	  $(FLOW_DIR)/scripts/elaborate.tcl,$(TOP_SDC))

$(TOP_WORK)/stamps/elaborate.done: $(TOP_WORK)/stamps/elaborate.hash
	mkdir -p $(TOP_RESULTS) $(TOP_LOGS) $(TOP_WORK)/objects/asap7/siu_top/base
	$(call orfs,siu_top,$(TOP_SDC),$(TOP_RESULTS)/clock_period.txt run-yosys \
	  RUN_YOSYS_ARGS='-q -l $(TOP_LOGS)/1_1_elaborate.log -c $(FLOW_DIR)/scripts/elaborate.tcl')
	cp $< $@

$(TOP_WORK)/stamps/synth.hash: $(TOP_WORK)/stamps/elaborate.done FORCE
	$(call input_hash,$< $(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil $(FLOW_COMMON) \
	  $(FLOW_DIR)/siu_top/config.mk $(FLOW_SYNTH_SCRIPTS) $(TOP_SDC),$(TOP_SDC))

$(TOP_WORK)/stamps/synth.done: $(TOP_WORK)/stamps/synth.hash
	$(call orfs,siu_top,$(TOP_SDC),do-yosys do-1_synth)
	cp $< $@

$(TOP_WORK)/stamps/floorplan.hash: $(TOP_WORK)/stamps/synth.done FORCE
	$(call input_hash,$< $(FLOW_COMMON) $(FLOW_DIR)/siu_top/config.mk \
	  $(addprefix $(FLOW_DIR)/scripts/,siu_top_floorplan.tcl siu_top_pins.tcl pin_util.tcl siu_top_macros.tcl siu_top_clock_root.tcl siu_top_pdn.tcl scan_swap.tcl))

$(TOP_WORK)/stamps/floorplan.done: $(TOP_WORK)/stamps/floorplan.hash
	$(call orfs,siu_top,$(TOP_SDC),do-floorplan)
	cp $< $@

$(TOP_WORK)/stamps/gpl.hash: $(TOP_WORK)/stamps/floorplan.done FORCE
	$(call input_hash,$< $(FLOW_COMMON) $(FLOW_DIR)/siu_top/config.mk $(addprefix $(FLOW_DIR)/scripts/,post_global_place.tcl scan_stitch.tcl scan_util.tcl))

$(TOP_WORK)/stamps/gpl.done: $(TOP_WORK)/stamps/gpl.hash
	$(call orfs,siu_top,$(TOP_SDC),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	cp $< $@

$(TOP_WORK)/stamps/place.hash: $(TOP_WORK)/stamps/gpl.done FORCE
	$(call input_hash,$< $(FLOW_COMMON) $(FLOW_DIR)/siu_top/config.mk $(FLOW_DIR)/scripts/post_detail_place.tcl)

$(TOP_WORK)/stamps/place.done: $(TOP_WORK)/stamps/place.hash
	$(call orfs,siu_top,$(TOP_SDC),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	cp $< $@

top-cts: $(TOP_WORK)/stamps/cts.done
top-grt: $(TOP_WORK)/stamps/grt.done
top-route: $(TOP_WORK)/stamps/route.done
top-eco: $(TOP_WORK)/stamps/eco.done
top-final: $(TOP_WORK)/stamps/final.done

TOP_BACKEND = $(FLOW_DIR)/siu_top/backend.mk $(BACKEND_COMMON) \
  $(addprefix $(FLOW_DIR)/scripts/,siu_top_pre_cts.tcl siu_top_post_cts.tcl siu_top_balance_tree.tcl siu_top_trunk.tcl clock_leaf_reach.tcl \
  scan_restitch.tcl scan_util.tcl)

$(TOP_WORK)/stamps/cts.hash: $(TOP_WORK)/stamps/place.done FORCE
	$(call input_hash,$< $(TOP_BACKEND),$(TOP_SDC))

$(TOP_WORK)/stamps/cts.done: $(TOP_WORK)/stamps/cts.hash
	$(call orfs_be,siu_top,$(TOP_SDC),do-4_1_cts do-4_cts)
	cp $< $@

# The top's own hook bounds the repair after global routing (siu_top_pre_global_route.tcl). It is
# given here, not in backend.mk, so that the bound reruns global routing and not the tree.
TOP_GRT_SCRIPTS = $(GRT_SCRIPTS) $(FLOW_DIR)/scripts/siu_top_pre_global_route.tcl

$(TOP_WORK)/stamps/grt.hash: $(TOP_WORK)/stamps/cts.done FORCE
	$(call input_hash,$< $(TOP_GRT_SCRIPTS))

$(TOP_WORK)/stamps/grt.done: $(TOP_WORK)/stamps/grt.hash
	$(call orfs_be,siu_top,$(TOP_SDC),do-5_1_grt PRE_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/scripts/siu_top_pre_global_route.tcl)
	cp $< $@

$(TOP_WORK)/stamps/route.hash: $(TOP_WORK)/stamps/grt.done FORCE
	$(call input_hash,$<)

$(TOP_WORK)/stamps/route.done: $(TOP_WORK)/stamps/route.hash
	$(call orfs_be,siu_top,$(TOP_SDC),do-5_2_route)
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_base.odb
	cp $< $@

# From the ECO on, the top reads the finished partition's views and GDS.
$(TOP_WORK)/stamps/eco.hash: $(TOP_WORK)/stamps/route.done $(MEMBER_WORK)/stamps/abstract.done FORCE
	$(call input_hash,$(filter-out FORCE,$^) $(TOP_ECO_SCRIPTS),$(TOP_ECO_SETTINGS))

$(TOP_WORK)/stamps/eco.done $(TOP_WORK)/stamps/final.done: private export MEMBER_VIEWS = $(MEMBER_RESULTS)

$(TOP_WORK)/stamps/eco.done: $(TOP_WORK)/stamps/eco.hash
ifeq ($(TOP_ECO),vt)
	$(call eco_swaps,siu_top,$(TOP_SDC),$(TOP_RESULTS),5_2_route.odb)
else ifeq ($(TOP_ECO),vt+hold)
	$(call eco_swaps,siu_top,$(TOP_SDC),$(TOP_RESULTS),5_2_route_vt.odb,$(if $(filter 1,$(TOP_CLOCK_TRIM)),$(TOP_ECO_SETTINGS)))
	$(call eco_hold,siu_top,$(TOP_SDC),$(TOP_ECO_SETTINGS) ECO_HOLD_PINS=$(TOP_ECO_HOLD_PINS),eco_route_slew.tcl)
else ifeq ($(TOP_ECO),1)
	$(call orfs_be,siu_top,$(TOP_SDC),run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract)
	$(call orfs_be,siu_top,$(TOP_SDC),run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco $(TOP_ECO_SETTINGS))
else
	cp $(TOP_RESULTS)/5_2_route_base.odb $(TOP_RESULTS)/5_2_route.odb
endif
	$(call orfs_be,siu_top,$(TOP_SDC),do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $< $@

$(TOP_WORK)/stamps/final.hash: $(TOP_WORK)/stamps/eco.done FORCE
	$(call input_hash,$<)

$(TOP_WORK)/stamps/final.done: $(TOP_WORK)/stamps/final.hash
	$(call orfs_be,siu_top,$(TOP_SDC),do-finish do-gds)
	cp $< $@

# FLOORPLAN AND SCAN TARGETS
flow-check: flow-check-member flow-check-top

flow-check-member:
	$(call orfs,siu_member,$(MEMBER_SDC),run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_STAGE=3_place)

flow-check-top:
	$(call orfs,siu_top,$(TOP_SDC),run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_STAGE=3_place)

# The check must fail on wrong targets and on a spoilt layout.
flow-check-bad:
	@for bad in CHECK_TARGETS=$(FLOW_ROOT)/tests/cases/floorplan_bad_targets.tcl \
	    CHECK_EXTRA=$(FLOW_ROOT)/tests/cases/floorplan_bad_layout.tcl; do \
	  if $(call orfs,siu_member,$(MEMBER_SDC),run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl \
	      RUN_LOG_NAME_STEM=check_floorplan_bad CHECK_STAGE=3_place $$bad) 2>&1 \
	      | tee /dev/stderr | grep -q "floorplan and scan checks missed their targets"; then \
	    echo "PASS  check_floorplan failed with $$bad"; \
	  else \
	    echo "FAIL  check_floorplan did not fail with $$bad"; exit 1; \
	  fi; \
	done
