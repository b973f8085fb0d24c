# TIMING ECO ON THE ROUTED DATABASE
# Slack after detailed routing is read on the extracted parasitics. Slew, setup and hold are repaired
# there, moved and new cells are legalized, and only the nets whose pins changed lose their wires
# and are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# ECO_INPUT names another routed database with the same wires, such as one with threshold-voltage
# swaps only.
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route_base.odb"}]
read_db $::env(RESULTS_DIR)/$input
set ::clock_tree_built 1
read_sdc $::env(SIU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_slack {label} {
  puts [format "%s: setup %.1f ps, hold %.1f ps, slew violations %d" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count]]
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# PARASITICS
# Timing on the extractor's own database read one path 285 ps better than on its SPEF, and
# sign-off times the SPEF, so the ECO reads the SPEF of eco_extract.tcl.
read_spef $::env(RESULTS_DIR)/5_2_route_base.spef
report_slack "Routed"
set before [net_pins]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# REPAIR
# ECO_REPAIR=hold inserts hold buffers alone, which resize nothing and touch few nets.
set repairs [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "all"}]
if {$repairs eq "all"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
} elseif {$repairs ne "hold"} {
  utl::error FLW 581 "ECO_REPAIR is $repairs, not all or hold."
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_slack "Repaired"

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move. Moved
# neighbours had lost their pin access in the router (DRT-1231 on an SE pin).
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName]
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# WIRES OF CHANGED NETS
set after [net_pins]
set changed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] == [dict get $after $name])} {
    continue
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "Nets routed again: $changed"
global_route -end_incremental -allow_congestion
global_connect

# DETAILED ROUTING
# The router can stop with DRT-1231 on a pin of a cell that the ECO did not touch (run 13, even
# with no cell moved; run 17). The log of each attempt is read for such pins,
# every net of their cells loses its wires (the guides stay), and routing starts again. After
# ECO_ROUTE_TRIES attempts the stage fails.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -verbose 1 -droute_end_iter 64]
set tries [expr {[info exists ::env(ECO_ROUTE_TRIES)] ? $::env(ECO_ROUTE_TRIES) : 6}]
# With no net changed there is nothing to route, and the router would still go over the whole
# block (25 minutes on the partition).
for {set try 1} {$changed > 0} {incr try} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set insts {}
  foreach {match pin} [regexp -all -inline -- {Pin (\S+) does not have access point} $log] {
    set inst [[ord::get_db_block] findInst [join [lrange [split $pin /] 0 end-1] /]]
    if {$inst != "NULL" && $inst ni $insts} {
      lappend insts $inst
    }
  }
  if {[llength $insts] == 0 || $try >= $tries} {
    utl::error FLW 580 "ECO detailed routing stopped on attempt $try ($message) with [llength $insts] cells named as lacking pin access."
  }
  set cleared 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "Attempt $try stopped ($message) on [llength $insts] cells without pin access: [join [lmap inst $insts {$inst getName}] {, }]; $cleared nets lose their wires"
}
if {$changed > 0} {
  puts "Detailed routing of the ECO ended after $try attempts"
} else {
  puts "Detailed routing of the ECO skipped: no net changed"
}

# RESULT
write_db $::env(RESULTS_DIR)/5_2_route.odb
