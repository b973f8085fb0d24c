# HAND-OFF INPUTS
# The flow's results by default. The flow's folders change while a level is rebuilt, so a copy
# can be named instead, as in make handoff HANDOFF_MEMBER_DIR=build/h_handoff/siu_member.
HANDOFF_MEMBER_DIR ?= $(MEMBER_RESULTS)
HANDOFF_TOP_DIR ?= $(TOP_RESULTS)
HANDOFF_MEMBER_LOGS ?= $(MEMBER_LOGS)
HANDOFF_TOP_LOGS ?= $(TOP_LOGS)
HANDOFF_MEMBER_SIGNOFF ?= $(SIGNOFF_OUT)/siu_member
HANDOFF_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/siu_top
HANDOFF_MEMBER_RUN ?= run 31
HANDOFF_TOP_RUN ?= run 31

.PHONY: skew-schedule hold-buffers handoff integration-tables

# SKEW SCHEDULE
skew-schedule:
	scripts/schedule/run_schedule.sh --member $(HANDOFF_MEMBER_DIR) --top $(HANDOFF_TOP_DIR) \
	  --member-run "$(HANDOFF_MEMBER_RUN)" --top-run "$(HANDOFF_TOP_RUN)" --out build/schedule \
	  siu_member siu_top flat

# HOLD BUFFERS
# Both levels run even when the first fails.
hold-buffers:
	@failed=0; \
	scripts/handoff/run_hold_buffers.sh siu_member $(HANDOFF_MEMBER_DIR)/6_final.odb $(HANDOFF_MEMBER_LOGS) \
	  "$(HANDOFF_MEMBER_RUN)" build/hold_buffers || failed=1; \
	scripts/handoff/run_hold_buffers.sh siu_top $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_TOP_LOGS) \
	  "$(HANDOFF_TOP_RUN)" build/hold_buffers $(HANDOFF_MEMBER_DIR)/siu_member_slow.lib || failed=1; \
	exit $$failed

# HAND-OFF
# The partition first, since the top's views are written on the partition's.
handoff:
	scripts/handoff/make_handoff.sh siu_member $(HANDOFF_MEMBER_DIR) $(HANDOFF_MEMBER_SIGNOFF) \
	  "$(HANDOFF_MEMBER_RUN)" build/handoff
	scripts/handoff/make_handoff.sh siu_top $(HANDOFF_TOP_DIR) $(HANDOFF_TOP_SIGNOFF) \
	  "$(HANDOFF_TOP_RUN)" build/handoff

# INTEGRATION TABLES
# The tables that doc/integration.rst includes, from the pin maps of both databases, the skew
# schedule, the hold buffers and sign-off's reports. They are copied to runs/integration/ to be
# committed with the figures they hold.
integration-tables:
	@mkdir -p build/handoff/pins
	FLOW_HOME=$(FLOW_HOME) PIN_MAP_ODB=$(HANDOFF_MEMBER_DIR)/6_final.odb PIN_MAP_OUT=build/handoff/pins/siu_member.tsv \
	  openroad -no_init -no_splash -threads 2 -exit scripts/handoff/pin_map.tcl > build/handoff/pins/siu_member.log 2>&1
	FLOW_HOME=$(FLOW_HOME) PIN_MAP_ODB=$(HANDOFF_TOP_DIR)/6_final.odb PIN_MAP_OUT=build/handoff/pins/siu_top.tsv \
	  openroad -no_init -no_splash -threads 2 -exit scripts/handoff/pin_map.tcl > build/handoff/pins/siu_top.log 2>&1
	python3 scripts/handoff/integration_tables.py --pins build/handoff/pins --schedule build/schedule \
	  --hold build/hold_buffers --member-signoff $(HANDOFF_MEMBER_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
	  --member-run "$(HANDOFF_MEMBER_RUN)" --top-run "$(HANDOFF_TOP_RUN)" --out build/handoff/integration
