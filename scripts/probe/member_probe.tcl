# Timing probe of a partition database before routing, at SS and FF, in the mode of PROBE_SDC
# (sdc/siu_member_func.sdc or sdc/siu_member_shift.sdc): the worst endpoints of each path group,
# the hold paths from scan_in[3] and from core_rst_n into the receive-side reset synchronizer, and
# slew violators. Run as tree_probe.tcl is, in the partition's work folder, with
# DESIGN_CONFIG=flow/siu_member/backend.mk.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PROBE_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {$::env(PROBE_STAGE) == "4_cts"} { estimate_parasitics -placement } else { estimate_parasitics -global_routing }
foreach c {slow fast} {
  puts "CORNER $c"
  report_checks -path_delay min -corner $c -digits 1 -format end -group_path_count 3
  report_checks -path_delay max -corner $c -digits 1 -format end -group_path_count 3
  report_checks -path_delay min -corner $c -from [get_ports {scan_in[3]}] -digits 1 -format end
  report_checks -path_delay min -corner $c -from [get_ports core_rst_n] -to [get_pins {u_member_resets/u_core_side_rx_sync/*/RESETN}] -digits 1 -format end
  report_check_types -max_slew -corner $c -violators
}
