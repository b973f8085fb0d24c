source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_design_sources

# HARDENED PARTITION PARAMETERS
# A hardened partition is built once with its default parameters and its abstract has none,
# so the values that elaboration puts on its instances are dropped before the hierarchy check.
foreach parameter [env_var_or_empty HARDENED_PARAMETERS] {
  log_cmd setparam -unset $parameter t:siu_member
}

hierarchy -check -top $::env(DESIGN_NAME)
opt_clean -purge

# Source locations stay out, so that the netlist's hash follows the logic only.
setattr -unset src *
setattr -mod -unset src *
write_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
