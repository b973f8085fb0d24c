SIGNOFF ?= signoff
SIGNOFF_CORES ?= 12

.PHONY: ci model-test unit bench signoff-fast early-member early-top

# CHECKS
model-test:
	python3 tests/model_test.py
	python3 tests/pacing_test.py

unit:
	@failed=0; \
	for script in tests/unit/*.sh; do \
	  echo "== $$script"; \
	  bash $$script || failed=1; \
	done; \
	exit $$failed

bench:
	bash tests/bench/run.sh

# Both levels run even when the first fails, each into its own folder. Coverage and mutants
# rerun the bench many times, so they take most of the cores.
signoff-fast:
	@failed=0; \
	for level in siu_member siu_top; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	    --out build/signoff-fast/$$level || failed=1; \
	done; \
	exit $$failed

# The flow's folders come from flow/flow.mk, and the top is judged with the partition's views.
early-member: member-gpl
	$(SIGNOFF) run signoff/siu_member.toml -j $(SIGNOFF_CORES) --early $(MEMBER_RESULTS)/3_3_place_gp.odb

early-top: top-synth
	$(SIGNOFF) run signoff/siu_top.toml -j $(SIGNOFF_CORES) -D member_views=$(MEMBER_FLOW_VIEWS) \
	  --early $(TOP_RESULTS)/1_2_yosys.v

# SCAN SHIFT
# A PRBS through every chain of the placed partition. SCAN_BREAK=cut or enable spoils one stage
# of a copy of the netlist, and the check must then fail.
SCAN_MEMBER_ODB ?= $(MEMBER_RESULTS)/3_place.odb
SCAN_MEMBER_CHAINS ?= $(MEMBER_WORK)/reports/asap7/siu_member/base/scan_chains.txt
SCAN_BREAK ?=

.PHONY: scan-sim-member
scan-sim-member:
	python3 scripts/scan_shift/scan_shift.py --odb $(SCAN_MEMBER_ODB) --chains $(SCAN_MEMBER_CHAINS) \
	  --out build/scan_shift/siu_member$(if $(SCAN_BREAK),_$(SCAN_BREAK)) $(if $(SCAN_BREAK),--break $(SCAN_BREAK))

# The top with every partition instance expanded into the partition's netlist, all 34 chains.
# SCAN_TOP_BREAK=cut or enable spoils top chain 1 and chain 25 (u_member5, its chain 3).
SCAN_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
SCAN_TOP_CHAINS ?= $(TOP_WORK)/reports/asap7/siu_top/base/scan_chains.txt
SCAN_TOP_MEMBER_ODB ?= $(MEMBER_RESULTS)/6_final.odb
# The finished partition's chains, as the chain-end stage of its flow leaves them.
SCAN_MEMBER_FINAL_CHAINS = $(MEMBER_WORK)/reports/asap7/siu_member/base/scan_chains_ends.txt
SCAN_TOP_MEMBER_CHAINS ?= $(SCAN_MEMBER_FINAL_CHAINS)
SCAN_TOP_BREAK ?=

.PHONY: scan-sim-top
scan-sim-top:
	python3 scripts/scan_shift/scan_shift.py --level top --odb $(SCAN_TOP_ODB) --chains $(SCAN_TOP_CHAINS) \
	  --member-odb $(SCAN_TOP_MEMBER_ODB) --member-chains $(SCAN_TOP_MEMBER_CHAINS) \
	  --out build/scan_shift_top/siu_top$(if $(SCAN_TOP_BREAK),_$(SCAN_TOP_BREAK)) $(if $(SCAN_TOP_BREAK),--break $(SCAN_TOP_BREAK))

# PARTITION ECO
# eco-vt-bad gives the swap step of the partition's ECO a swap to a cell of another size (a
# written case), on the routed partition, and must see it refused.
.PHONY: eco-vt-bad
eco-vt-bad:
	@if openroad -python -exit flow/scripts/eco_vt_apply.py $(MEMBER_RESULTS)/5_2_route_base.odb \
	    tests/cases/eco_vt_bad_swaps.txt build/eco_vt_bad.odb; then \
	  echo "FAIL  the swap step took a swap to another size"; rm -f build/eco_vt_bad.odb; exit 1; \
	else \
	  echo "PASS  the swap step refused a swap to another size"; \
	fi

# RECEIVE CHAIN ENDS
# scan-ends-bad gives the chain-end stage its own output, whose chains no longer hold the lengths
# of the flow's stitched chains, and must see it stop at that first check (FLW-0613) before it
# changes anything.
.PHONY: scan-ends-bad
scan-ends-bad:
	@if $(call orfs_be,siu_member,$(MEMBER_SDC),run RUN_SCRIPT=$(FLOW_DIR)/scripts/scan_chain_ends.tcl \
	    RUN_LOG_NAME_STEM=5_4_scan_ends_bad $(SCAN_ENDS_SETTINGS) SCAN_ENDS_INPUT=5_4_scan_ends.odb) 2>&1 \
	    | grep -q "FLW-0613"; then \
	  echo "PASS  the chain-end stage refused chains whose ends are already moved"; \
	else \
	  echo "FAIL  the chain-end stage did not refuse chains whose ends are already moved"; exit 1; \
	fi

# FOUR-STATE RUN
# xprop-bad compiles a copy of host_if without the reset of host_out_valid, and must fail.
.PHONY: xprop xprop-bad
xprop:
	bash tests/xprop/run.sh

xprop-bad:
	bash tests/xprop/run.sh --spoil

# SIGN-OFF
# Both levels from the committed files to GDS, the partition's views from its finished layout,
# then the whole sign-off run of each level and our own figures, scan shift and four-state runs.
# The partition's steps run beside the top's build, with SIGNOFF_MEMBER_CORES, so that the whole
# of it takes the partition's build, the top's build and the top's steps one after the other.
# Every step runs, each into its own folder, and the last line counts them.
SIGNOFF_OUT = build/signoff-full
# Flags for both levels' sign-off runs: SIGNOFF_FLAGS=--record writes their figures to
# runs/signoff.csv, SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_MEMBER_CORES ?= 6
SIGNOFF_MEMBER_STEPS = signoff-member figures-member scan-sim-member
SIGNOFF_TOP_STEPS = signoff-top figures-top figures-flat scan-sim-top xprop
SIGNOFF_STEPS = $(SIGNOFF_MEMBER_STEPS) $(SIGNOFF_TOP_STEPS)
SIGNOFF_MEMBER_BUILD = member-final
SIGNOFF_TOP_BUILD = top-final

.PHONY: signoff signoff-build signoff-member signoff-top figures-member figures-top figures-flat

signoff-build:
	$(MAKE) --no-print-directory member-final
	$(MAKE) --no-print-directory ABSTRACT_STAGE=6_final top-final

signoff-member:
	$(SIGNOFF) run signoff/siu_member.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_MEMBER_CORES) --out $(SIGNOFF_OUT)/siu_member

signoff-top:
	$(SIGNOFF) run signoff/siu_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) -D member_views=$(MEMBER_RESULTS) \
	  --out $(SIGNOFF_OUT)/siu_top

figures-member:
	scripts/figures/run_figures.sh siu_member build/figures/siu_member

figures-top:
	scripts/figures/run_figures.sh siu_top build/figures/siu_top

figures-flat:
	scripts/figures/run_figures.sh flat build/figures/flat

# $(call signoff_steps,STEPS,FILE) runs each step and writes its PASS or FAIL line to FILE.
signoff_steps = for step in $(1); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory ABSTRACT_STAGE=6_final SCAN_MEMBER_ODB=$(MEMBER_RESULTS)/6_final.odb \
	      SCAN_MEMBER_CHAINS=$(SCAN_MEMBER_FINAL_CHAINS) $$step; then \
	    echo "PASS  $$step" | tee -a $(2); \
	  else \
	    echo "FAIL  $$step" | tee -a $(2); \
	  fi; \
	done

signoff:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/steps.txt
	@if $(MAKE) --no-print-directory $(SIGNOFF_MEMBER_BUILD); then \
	  echo "PASS  $(SIGNOFF_MEMBER_BUILD)" | tee -a $(SIGNOFF_OUT)/steps.txt; \
	  { $(call signoff_steps,$(SIGNOFF_MEMBER_STEPS),$(SIGNOFF_OUT)/steps.txt); } & \
	  if $(MAKE) --no-print-directory ABSTRACT_STAGE=6_final $(SIGNOFF_TOP_BUILD); then \
	    echo "PASS  $(SIGNOFF_TOP_BUILD)" | tee -a $(SIGNOFF_OUT)/steps.txt; \
	    $(call signoff_steps,$(SIGNOFF_TOP_STEPS),$(SIGNOFF_OUT)/steps.txt); \
	  else \
	    echo "FAIL  $(SIGNOFF_TOP_BUILD)" | tee -a $(SIGNOFF_OUT)/steps.txt; \
	  fi; \
	  wait; \
	else \
	  echo "FAIL  $(SIGNOFF_MEMBER_BUILD)" | tee -a $(SIGNOFF_OUT)/steps.txt; \
	fi
	@passed=$$(grep -c '^PASS' $(SIGNOFF_OUT)/steps.txt); failed=$$(grep -c '^FAIL' $(SIGNOFF_OUT)/steps.txt); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $(words $(SIGNOFF_MEMBER_BUILD) $(SIGNOFF_TOP_BUILD) $(SIGNOFF_STEPS))

# CONTINUOUS INTEGRATION
# The steps run side by side as make jobs, each as soon as the stage that it reads is built. Each
# prints its output, its time and its PASS or FAIL line when it ends. A step whose stage failed
# does not run, and the last line counts it as failed. The top is built on the placed partition's
# views and only through global placement, where its floorplan and scan check reads it, so its
# detailed placement is left to the whole sign-off.
CI_STEPS = model-test unit signoff-fast member-gpl member-gpl-check early-member member-place \
  flow-check-member top-synth early-top top-gpl flow-check-top
CI_OUT = build/ci

# Cores of each lane, 12 in all. The flow's stages use three threads at most, the early runs and
# the gates run beside them, and the mutants and coverage take the rest.
CI_FLOW_THREADS ?= 4
CI_CHECK_CORES ?= 2
CI_SIGNOFF_CORES ?= 6

# A check names the stamp of the stage that it reads with -o, so that it never judges the stage's
# inputs again while the next stage is built beside it. Each step's make runs with -j1, because
# the flow's make is given several stages at once and would run them together.
CI_MAKE = $(MAKE) --no-print-directory -j1 TOP_VIEWS_STAGE=3_place FLOW_THREADS=$(CI_FLOW_THREADS)
CI_MEMBER_GPL = -o $(MEMBER_WORK)/stamps/gpl.done
CI_MEMBER_PLACE = -o $(MEMBER_WORK)/stamps/place.done
CI_TOP_SYNTH = -o $(TOP_WORK)/stamps/synth.done

ci_options_signoff-fast = SIGNOFF_CORES=$(CI_SIGNOFF_CORES)
ci_options_member-gpl-check = $(CI_MEMBER_GPL)
ci_options_early-member = $(CI_MEMBER_GPL) SIGNOFF_CORES=$(CI_CHECK_CORES)
ci_options_member-place = $(CI_MEMBER_GPL)
ci_options_top-synth = $(CI_MEMBER_PLACE)
ci_options_early-top = $(CI_TOP_SYNTH) SIGNOFF_CORES=$(CI_CHECK_CORES)
ci_options_top-gpl = $(CI_TOP_SYNTH)
ci_options_flow-check-top = CHECK_ODB=$(TOP_RESULTS)/3_3_place_gp.odb

.PHONY: $(addprefix ci-,$(CI_STEPS))

ci-member-gpl-check ci-early-member ci-member-place: ci-member-gpl
ci-flow-check-member ci-top-synth: ci-member-place
ci-early-top ci-top-gpl: ci-top-synth
ci-flow-check-top: ci-top-gpl

$(addprefix ci-,$(CI_STEPS)): ci-%:
	@echo "== $*"; start=$$(date +%s); \
	if $(CI_MAKE) $(ci_options_$*) $*; then result=PASS; else result=FAIL; fi; \
	echo "$* took $$(( $$(date +%s) - start )) s"; \
	echo "$$result  $*" | tee $(CI_OUT)/$*.result; \
	test $$result = PASS

ci:
	@rm -rf $(CI_OUT); mkdir -p $(CI_OUT); start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) --output-sync=target $(addprefix ci-,$(CI_STEPS)); \
	echo "ci took $$(( $$(date +%s) - start )) s"
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -qs '^PASS' $(CI_OUT)/$$step.result; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); test -f $(CI_OUT)/$$step.result || echo "FAIL  $$step (not run)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

-include flow/flow.mk
include scripts/handoff/handoff.mk
