# VIEWS OF THE PARTITION
# CORNERS names one corner here, so that each view gets its own clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# The flow SDC leaves the clock ports without a driving cell when ABSTRACT_VIEW is set.
set ::env(ABSTRACT_VIEW) 1
set built [expr {[string index $stage 0] >= 4}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# DERATES
# The top derates every cell arc, the partition's view included, so the view is written without.
unset_timing_derate

# PARASITICS
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {$built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# ABSTRACT_DIR, when set, takes the views instead of the results folder.
set corner $::env(CORNERS)
set folder [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : $::env(RESULTS_DIR)}]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $folder/$::env(DESIGN_NAME)_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_NAME).lef
}
