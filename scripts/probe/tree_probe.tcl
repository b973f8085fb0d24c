# Timing probe of a top database before routing, at SS and FF: the worst setup and hold endpoints
# of each clock, total negative slack, the path into u_host_if's clock gate enable, and the clock
# pins whose slew exceeds 60 ps at SS with their drivers. Clock wires are planned with M5's
# resistance, as the flow does. Run through the flow's `run` target in the level's work folder:
#   make -C WORK/siu_top -f /opt/orfs/flow/Makefile DESIGN_CONFIG=flow/siu_top/backend.mk \
#     WORK_HOME=WORK/siu_top ... run RUN_SCRIPT=scripts/probe/tree_probe.tcl \
#     RUN_LOG_NAME_STEM=probe_tree PROBE_STAGE=4_cts PROBE_SDC=sdc/siu_top_func.sdc
# At 4_cts parasitics are estimated from placement, at 5_1_grt from the global routes.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PROBE_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {$::env(PROBE_STAGE) == "4_cts"} { estimate_parasitics -placement } else { estimate_parasitics -global_routing }
foreach c {slow fast} {
  puts "CORNER $c"
  report_checks -path_delay min -corner $c -digits 1 -format end -group_path_count 3
  report_checks -path_delay max -corner $c -digits 1 -format end -group_path_count 3
}
report_tns -min
report_tns -max
report_checks -path_delay max -corner slow -to [get_pins u_host_if/_3388_/ENA] -format full_clock_expanded -digits 1
# clock pin slew at the slow corner
set n 0; set worst 0; set wp ""
foreach pin [all_registers -clock_pins] {
  set s [expr {[get_property $pin slew_max_rise] }]
  if {$s > $worst} { set worst $s; set wp [get_full_name $pin] }
  if {$s > 60} { incr n }
}
puts "clock pin slew (slow, max rise): worst $worst at $wp, $n pins over 60"
# drivers of the clock pins over 60 ps
set over {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] > 60} { lappend over $pin }
}
foreach pin [lrange $over 0 30] {
  set net [get_nets -of_objects $pin]
  set drv [get_pins -of_objects $net -filter "direction==output"]
  puts [format "slow clock slew %.1f at %s, net %s driver %s (%s) fanout %d" [get_property $pin slew_max_rise] [get_full_name $pin] [get_full_name $net] [get_full_name $drv] [get_property [get_cells -of_objects $drv] ref_name] [llength [get_pins -of_objects $net]]]
}
