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

# PATH FAMILIES
# Setup paths within 50 ps of failing are grouped by the family of the capturing clock, by start
# point with bit indices dropped, and by the top-level instance of the end point.
proc family_key {path} {
  set start [get_full_name [get_property $path startpoint]]
  regsub -all {\[[0-9]+\]} $start {[*]} start
  regsub {\$_.*$} $start {} start
  set end [get_full_name [get_property $path endpoint]]
  if {![regsub {/.*$} $end {} end]} {
    regsub -all {\[[0-9]+\]} $end {[*]} end
  }
  return "$start -> $end"
}

set count [dict create]
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 50] {
  set clock [get_property $path endpoint_clock]
  set family [expr {$clock == "" ? "unclocked" : [regsub {[0-9]+$} [get_name $clock] ""]}]
  set key [list $family [family_key $path]]
  dict incr count $key
  set slack [get_property $path slack]
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
}
set report [open $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_paths_$::env(CORNERS).txt w]
puts $report [format "%-10s %9s %9s  %s" clock endpoints worst_ps family]
set keys [lsort -command {apply {{a b} {
  upvar worst worst
  expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1}
}}} [dict keys $count]]
foreach key $keys {
  puts $report [format "%-10s %9d %9.1f  %s" [lindex $key 0] [dict get $count $key] [dict get $worst $key] [lindex $key 1]]
}
close $report

# WORST PATHS
proc report_worst {} {
  report_design_area
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_physical_only_master $master] && ![$master isBlock]} {
      incr cells
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  puts [format "Standard cells: %d, %.1f um2, taps and macros aside" $cells $area]
  check_setup -unconstrained_endpoints
  foreach clock [all_clocks] {
    report_checks -path_group [get_name $clock] -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
  }
  report_checks -path_delay min -group_path_count 1 -digits 1
}
tee -file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_worst_$::env(CORNERS).txt -quiet report_worst
