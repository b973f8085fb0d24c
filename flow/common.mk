export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
export FLOW_SCRIPTS = $(FLOW_DIR)/scripts
export RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_KEEP_MODULES = clock_gate clock_mux sync_2ff reset_sync reset_pipe sram_256x128
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export CLOCK_GATE_MIN_FLOPS = 4
export ABC_CLOCK_PERIOD_IN_PS = 888.8
export TMPDIR = /tmp

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_TYPICAL_LIBS)

# FLOORPLAN
export TARGET_UTILIZATION = 0.52
export GROWTH_ALLOWANCE = 1.25
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/$(DESIGN_NAME)_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/$(DESIGN_NAME)_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/$(DESIGN_NAME)_pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_detail_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1
export SKIP_LAST_GASP = 1
