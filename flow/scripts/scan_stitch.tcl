source $::env(FLOW_SCRIPTS)/scan_util.tcl

# SYNCHRONIZERS AND DOMAINS
set block [ord::get_db_block]
set synchronizers [netlist_paths $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME) {^(sync_2ff|reset_sync)($|\$)}]
puts "Scan stitch: [llength $synchronizers] synchronizer instances"

set core_flops {}
set rx_flops {}
set unknown {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [flop_domain $inst]
  lassign [$inst getLocation] x y
  set entry [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  switch $domain {
    rx_clk   { lappend rx_flops $entry }
    core_clk { lappend core_flops $entry }
    default  { lappend unknown "[$inst getName] $domain" }
  }
}
puts "Scan stitch: [llength $core_flops] core_clk flops, [llength $rx_flops] rx_clk flops"
if {[llength $unknown] > 0} {
  puts [join $unknown \n]
  utl::error FLW 511 "[llength $unknown] scan flops have no known clock domain."
}

# ORDER BY LOCATION
# Serpentine over bands of rows. The band height sqrt(3 A / N) balances the runs along
# a band against the hops across it.
proc serpentine {flops} {
  set row_height 0.27
  set left 1e9
  set right -1e9
  set bottom 1e9
  set top -1e9
  foreach flop $flops {
    lassign $flop inst x y
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set top [expr {max($top, $y)}]
  }
  set area [expr {max(1.0, ($right - $left) * ($top - $bottom))}]
  set band [expr {sqrt(3.0 * $area / max(1, [llength $flops]))}]
  set band [expr {max(1, round($band / $row_height)) * $row_height}]

  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(floor(($y - $bottom) / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $along]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap item $keyed {lindex $item 0}]
}

# Split an ordered list into count contiguous chains of near-equal length.
proc split_chains {ordered count} {
  set chains {}
  set total [llength $ordered]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend chains [lrange $ordered $first $last]
  }
  return $chains
}

# A chain must not end on a synchronizer, so trailing synchronizer flops move to its head.
proc settle_tail {chain synchronizers} {
  set moved 0
  while {$moved < [llength $chain] && [is_synchronizer [[lindex $chain end] getName] $synchronizers]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    incr moved
  }
  return $chain
}

set chains {}
set domains {}
foreach chain [split_chains [serpentine $core_flops] $::env(SCAN_CORE_CHAINS)] {
  lappend chains [settle_tail $chain $synchronizers]
  lappend domains core_clk
}
if {$::env(SCAN_RX_CHAINS) > 0} {
  foreach chain [split_chains [serpentine $rx_flops] $::env(SCAN_RX_CHAINS)] {
    lappend chains [settle_tail $chain $synchronizers]
    lappend domains rx_clk
  }
} elseif {[llength $rx_flops] > 0} {
  utl::warn FLW 512 "[llength $rx_flops] rx_clk flops stay outside the chains."
}

# STITCH
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain domain length scan_in scan_out"
set index 0
foreach chain $chains domain $domains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL"} {
    utl::error FLW 513 "Chain $index has no scan_in or scan_out port."
  }

  set previous [$scan_in getNet]
  if {$previous == "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  foreach flop $chain {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [output_net [$flop findITerm QN]]
  }

  # The port is tied low in the netlist, maybe through a port buffer: the tie's load moves to the chain.
  set load $scan_out
  set tie_net [$scan_out getNet]
  set driver [$tie_net getFirstOutput]
  if {$driver != "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
    set tie_net [$load getNet]
    set driver [$tie_net getFirstOutput]
  }
  if {$driver == "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 514 "scan_out\[$index\] is not tied off in the netlist."
  }
  $load disconnect
  $load connect $previous
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tie_net
  }

  puts "Scan chain $index: $domain, [llength $chain] flops"
  puts $report "$index $domain [llength $chain] [$scan_in getName] [$scan_out getName]"
  incr index
}
close $report
