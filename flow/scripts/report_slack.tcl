# SLACK PER CLOCK AT ONE CORNER
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_slack_$::env(CORNERS).txt w]
puts $report [format "%-12s %-6s %10s %12s %8s" clock check worst_ps tns_ps failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach check {max min} {
    set worst 1e9
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $name -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    set line [format "%-12s %-6s %10.1f %12.1f %8d" $name [expr {$check == "max" ? "setup" : "hold"}] $worst $total $failing]
    puts $line
    puts $report $line
  }
}
close $report
