# RECEIVE CHAIN ENDS ON THE CORE CLOCK
# The partition's receive chain (chain 3) shifts on rx_clk in functional mode and on the core_clk
# pin, through u_rx_clock_mux, in shift. A timing view of the partition times a port against one
# clock pin, and the view is written in functional mode, so the top could not time that chain's
# ports in shift: its view timed them against rx_clk, which is idle there. Here one core_clk flop
# is taken out of a core chain for each end of the receive chain: one between scan_in[3] and the
# first receive flop, one between the last receive flop and scan_out[3]. Both ports then meet a
# core_clk flop, so the view times them against core_clk in every mode.
#
# On the finished routed database of the ECO (5_3_fillcell.odb), with the shift constraints
# (SCAN_ENDS_SDC) and the routed parasitics (5_2_route_base.spef): each end flop is the core flop
# nearest to its place in the chain whose clock arrives within SCAN_ENDS_WINDOW ps of the core
# flops' mean at SS, and that is neither a synchronizer stage nor the end of its own chain. The
# changed shift paths get hold buffers until they meet SCAN_ENDS_HOLD_MARGIN ps at both corners
# (SCAN_ENDS_PORT_MARGIN ps at scan_in[3], as the flow asks of the core chains' inputs). New cells
# are legalized, and only the changed nets are routed again. Writes 5_4_scan_ends.odb and
# scan_chains_ends.txt, the chains as they now run.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] scan_util.tcl]
# SCAN_ENDS_INPUT names another database; given the stage's own output, the script must stop at
# its first check, since chain 3 then ends on core_clk flops already (make scan-ends-bad).
set input [expr {[info exists ::env(SCAN_ENDS_INPUT)] ? $::env(SCAN_ENDS_INPUT) : "5_3_fillcell.odb"}]
read_db $::env(RESULTS_DIR)/$input
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SCAN_ENDS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(RESULTS_DIR)/5_2_route_base.spef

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
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
remove_fillers
set before [net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Clock arrivals are read in seconds; slacks in the SDC's unit, ps.
set window [expr {$::env(SCAN_ENDS_WINDOW) * 1e-12}]
set hold_margin $::env(SCAN_ENDS_HOLD_MARGIN)
set port_margin $::env(SCAN_ENDS_PORT_MARGIN)
set hold_cell $::env(SCAN_ENDS_HOLD_CELL)

proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# CHAINS AS THEY RUN
# The shift path from a net: through buffers to the one SI pin or scan_out port that it reaches.
proc shift_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] == "SI"} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        set out [$inst findITerm Y]
        if {[$out getNet] != "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $found
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set loads [shift_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 610 "Scan chain $index: a shift path after [llength $flops] flops reaches [llength $loads] loads."
    }
    set load [lindex $loads 0]
    if {[string match *BTerm* $load]} {
      if {[$load getName] != "scan_out\[$index\]"} {
        utl::error FLW 611 "Scan chain $index ends on [$load getName]."
      }
      return $flops
    }
    set flop [$load getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net == "NULL" || [llength $flops] > 100000} {
      utl::error FLW 612 "Scan chain $index is broken after [$flop getName]."
    }
  }
}

# The pin where a shift path leaves what it shares with other loads: walking back from an SI pin
# or a port, the input of the first buffer whose output has no other load, or the SI pin or port.
proc path_head {term} {
  while {1} {
    set net [$term getNet]
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![is_buffer [$driver getInst]]} {
      return $term
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      return $term
    }
    set term [[$driver getInst] findITerm A]
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt]
set header [gets $report]
set chains {}
while {[gets $report line] >= 0} {
  lappend chains $line
}
close $report
set members [dict create]
set position [dict create]
foreach line $chains {
  lassign $line index domain length
  set flops [trace_chain $index]
  if {[llength $flops] != $length} {
    utl::error FLW 613 "Scan chain $index holds [llength $flops] flops, the flow's report says $length."
  }
  dict set members $index $flops
  set i 0
  foreach flop $flops {
    dict set position [$flop getName] [list $index $i]
    incr i
  }
}
set receive [dict get $members 3]
foreach flop [list [lindex $receive 0] [lindex $receive end]] {
  if {[flop_domain $flop] != "rx_clk"} {
    utl::error FLW 614 "Chain 3 already ends on [$flop getName], a [flop_domain $flop] flop; the ends are in place."
  }
}

# CANDIDATES
set synchronizers [netlist_paths $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME) {^(sync_2ff|reset_sync)($|\$)}]
set latencies [::clock_arrival::latencies]
# The first corner of CORNERS is the slow one.
set slow [lindex $::env(CORNERS) 0]
set arrival [dict create]
set total 0.0
set count 0
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![is_flop $inst] || [flop_domain $inst] != "core_clk"} {
      continue
    }
    if {![dict exists $corners $slow]} {
      utl::error FLW 622 "No $slow arrival at [get_full_name $pin] (corners: [dict keys $corners])."
    }
    set time [dict get $corners $slow]
    dict set arrival [$inst getName] $time
    set total [expr {$total + $time}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 615 "No core_clk flop has a clock arrival."
}
set mean [expr {$total / $count}]
puts [format "Core flops: %d, mean clock arrival %.1f ps at %s" $count [expr {$mean * 1e12}] $slow]

proc pick_end {near taken} {
  upvar arrival arrival mean mean window window synchronizers synchronizers position position members members
  lassign $near x y
  set best ""
  set best_distance 1e18
  dict for {name time} $arrival {
    if {abs($time - $mean) > $window || $name in $taken || [is_synchronizer $name $synchronizers]} {
      continue
    }
    lassign [dict get $position $name] index i
    set length [llength [dict get $members $index]]
    if {$index == 3 || $i == 0 || $i == $length - 1} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best == ""} {
    utl::error FLW 616 "No core flop within the window of the mean clock arrival can end chain 3."
  }
  return $best
}

# Where each end goes: the head beside the driver of the first receive flop's SI net, the tail
# beside the input of the path head in front of scan_out[3].
set first [lindex $receive 0]
set last [lindex $receive end]
set head_net [[$first findITerm SI] getNet]
set head_driver [$head_net getFirstOutput]
set head_near [expr {$head_driver != "NULL" ? [[$head_driver getInst] getLocation] : [$first getLocation]}]
set port [$block findBTerm "scan_out\[3\]"]
set tail_term [path_head $port]
set tail_near [expr {[string match *BTerm* $tail_term] ? [$last getLocation] : [[$tail_term getInst] getLocation]}]

set head [pick_end $head_near {}]
set tail [pick_end $tail_near [list [$head getName]]]
foreach end [list $head $tail] {
  lassign [dict get $position [$end getName]] index i
  puts [format "End flop %s: chain %d, place %d, clock %.1f ps (mean %.1f), at %s" [$end getName] $index $i \
    [expr {[dict get $arrival [$end getName]] * 1e12}] [expr {$mean * 1e12}] [$end getLocation]]
}
if {[lindex [dict get $position [$head getName]] 0] == [lindex [dict get $position [$tail getName]] 0] &&
    abs([lindex [dict get $position [$head getName]] 1] - [lindex [dict get $position [$tail getName]] 1]) < 2} {
  utl::error FLW 617 "The two end flops are neighbours in one chain."
}

# RESTITCH
# Out of its chain: the flop's successor takes the flop's own shift input.
proc take_out {flop} {
  set successor_loads [shift_loads [[$flop findITerm QN] getNet]]
  set successor [lindex $successor_loads 0]
  set join [path_head $successor]
  set source [[$flop findITerm SI] getNet]
  $join disconnect
  $join connect $source
  return $successor
}
set changed_endpoints {}
foreach end [list $head $tail] {
  lappend changed_endpoints [take_out $end]
}
# Head: the end flop takes the first receive flop's shift input, and feeds that flop.
set head_si [$head findITerm SI]
$head_si disconnect
$head_si connect $head_net
set first_si [$first findITerm SI]
$first_si disconnect
$first_si connect [[$head findITerm QN] getNet]
# Tail: the end flop goes in front of the path head of scan_out[3].
set tail_net [$tail_term getNet]
set tail_si [$tail findITerm SI]
$tail_si disconnect
$tail_si connect $tail_net
$tail_term disconnect
$tail_term connect [[$tail findITerm QN] getNet]
lappend changed_endpoints $head_si $first_si $tail_si

# The chains as they now run.
set out [open $::env(REPORTS_DIR)/scan_chains_ends.txt w]
puts $out $header
foreach line $chains {
  lassign $line index domain length scan_in scan_out
  set flops [trace_chain $index]
  puts $out "$index $domain [llength $flops] $scan_in $scan_out"
  puts "Scan chain $index: [llength $flops] flops (was $length)"
  if {$index == 3} {
    foreach flop [list [lindex $flops 0] [lindex $flops end]] {
      if {[flop_domain $flop] != "core_clk"} {
        utl::error FLW 618 "Chain 3 still ends on [$flop getName], a [flop_domain $flop] flop."
      }
    }
    if {[llength $flops] != [llength $receive] + 2} {
      utl::error FLW 619 "Chain 3 holds [llength $flops] flops, not [llength $receive] + 2."
    }
  }
}
close $out

# HOLD ON THE CHANGED SHIFT PATHS
# Each changed SI pin, and scan_out[3]'s path, gets buffers in front of it until its hold slack
# in shift meets the margin at every corner. The changed nets have no parasitics until routed,
# which reads their hold short rather than long.
set added 0
foreach term $changed_endpoints {
  set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
  set pin [get_pins $name]
  set margin [expr {$term == $head_si ? $port_margin : $hold_margin}]
  set slack [get_property $pin slack_min]
  set slack_before $slack
  set chain 0
  while {$slack < $margin} {
    incr added
    incr chain
    if {$chain > $::env(SCAN_ENDS_HOLD_LIMIT)} {
      utl::error FLW 620 "$name still misses hold by [expr {$margin - $slack}] ps after $::env(SCAN_ENDS_HOLD_LIMIT) buffers."
    }
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name scan_ends_hold_$added -net_name scan_ends_net_$added
    set slack [get_property $pin slack_min]
  }
  puts [format "Shift hold at %s: %.1f ps, %.1f ps after %d buffers (margin %.1f ps)" $name \
    $slack_before $slack $chain $margin]
  report_checks -path_delay min -to $pin -digits 1
}
puts "Hold buffers on the chain ends: $added"

# LEGALIZATION
# Cells that were there before are locked, so that only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
filler_placement $::env(FILL_CELLS)
check_placement

# WIRES OF CHANGED NETS
set after [net_pins]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] == [dict get $after $name])} {
    continue
  }
  if {$changed < 3} {
    puts "Changed: $name\n  before: [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]\n  after: [dict get $after $name]"
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "Nets routed again: $changed"
if {[info exists ::env(SCAN_ENDS_STOP)]} {
  utl::error FLW 623 "Stopped before routing (SCAN_ENDS_STOP)."
}
global_route -end_incremental -allow_congestion
global_connect

# DETAILED ROUTING
# As in the routed ECO (eco_route.tcl): where the router stops on a pin without access point,
# that cell's nets lose their wires and routing starts again, up to SCAN_ENDS_ROUTE_TRIES times.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_scan_ends_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_scan_ends.log -verbose 1 -droute_end_iter 64]
for {set try 1} {1} {incr try} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set insts {}
  foreach {match pin} [regexp -all -inline -- {Pin (\S+) does not have access point} $log] {
    set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
    if {$inst != "NULL" && $inst ni $insts} {
      lappend insts $inst
    }
  }
  if {[llength $insts] == 0 || $try >= $::env(SCAN_ENDS_ROUTE_TRIES)} {
    utl::error FLW 621 "Detailed routing of the chain ends stopped on attempt $try ($message)."
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "Attempt $try stopped on [llength $insts] cells without pin access"
}
puts "Detailed routing of the chain ends ended after $try attempts"

# RESULT
write_db $::env(RESULTS_DIR)/5_4_scan_ends.odb
