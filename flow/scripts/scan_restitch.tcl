# SCAN CHAINS IN CLOCK TREE ORDER
# The chains are stitched after global placement, by place alone (scan_stitch.tcl), before the
# clock tree exists. A shift path has no logic, so each hop between two flops on different
# branches of the tree fails hold by the skew between them: in run 18, 6,566 of the top's 10,297
# hold buffers sat on the delay units' SI pins. Once the tree is built, the chains are stitched
# again with the same flops in each chain and the same ports, in the order of a walk down the
# tree, so that neighbours in a chain mostly share their last clock buffer or clock gate.
# At the partition the tree stage also copies each clock gate beside its registers
# (siu_member_pre_cts.tcl): with the chains left in place order, 7,559 of run 32's 9,139 chain
# links joined flops behind different gated clocks, and the gate-level model of the final netlist
# ran about 80 times slower than that of the synthesized one.
# Defines scan_restitch ROOTS, ROOTS a dictionary from each chain domain of scan_chains.txt to the
# root nets of its tree; siu_top_post_cts.tcl calls it after the balance, siu_member_post_cts.tcl
# after the register leaves are split.
source $::env(FLOW_SCRIPTS)/scan_util.tcl

# Leaf nets of the tree below NET, in the order of a walk down it, each child taken in order of
# place (x, then y). Clock buffers and gates are walked through; every other load ends the walk.
proc restitch_walk {net order_name} {
  upvar 1 $order_name order
  set children {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match BUF* $master] && $pin == "A") || ([string match ICG* $master] && $pin == "CLK")} {
      set box [$inst getBBox]
      lappend children [list [[$inst getFirstOutput] getNet] [$box xMin] [$box yMin]]
    } else {
      set leaf 1
    }
  }
  if {$leaf} {
    dict set order [$net getName] [dict size $order]
  }
  foreach child [lsort -integer -index 1 [lsort -integer -index 2 $children]] {
    set child_net [lindex $child 0]
    if {$child_net != "NULL"} {
      restitch_walk $child_net order
    }
  }
}

proc restitch_serpentine {flops} {
  set row_height 0.27
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set left [tcl::mathfunc::min {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $left) * ([tcl::mathfunc::max {*}$ys] - $bottom))}]
  set band [expr {max(1, round(sqrt(3.0 * $area / max(1, [llength $flops])) / $row_height)) * $row_height}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(floor(($y - $bottom) / $band))}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set keyed [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
  return [lmap item $keyed {lindex $item 0}]
}

proc scan_restitch {roots} {
  set block [ord::get_db_block]
  set synchronizers [netlist_paths $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME) {^(sync_2ff|reset_sync)($|\$)}]

  # Chains as stitched: index, domain and length. Each domain's chains keep their flops' domain,
  # their lengths and their ports.
  set report [open $::env(REPORTS_DIR)/scan_chains.txt]
  gets $report
  set chains {}
  while {[gets $report line] >= 0} {
    lassign $line index domain length scan_in scan_out
    if {![dict exists $roots $domain]} {
      utl::error FLW 600 "Scan restitch has no clock root for chain $index on $domain."
    }
    lappend chains [list $index $domain $length]
  }
  close $report

  set hops 0
  set total 0
  foreach domain [dict keys $roots] {
    set order [dict create]
    foreach net [dict get $roots $domain] {
      restitch_walk $net order
    }
    puts "Scan restitch: [dict size $order] leaf nets of the $domain tree"
    set lengths {}
    set indices {}
    foreach chain $chains {
      lassign $chain index chain_domain length
      if {$chain_domain == $domain} {
        lappend indices $index
        lappend lengths $length
      }
    }

    set groups [dict create]
    set count 0
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]] || [flop_domain $inst] != $domain} {
        continue
      }
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {![dict exists $order $leaf]} {
        utl::error FLW 602 "[$inst getName] is clocked from $leaf, which the walk from the $domain root did not reach."
      }
      lassign [$inst getLocation] x y
      dict lappend groups $leaf [list $inst $x $y]
      incr count
    }
    if {$count != [tcl::mathop::+ 0 {*}$lengths]} {
      utl::error FLW 603 "Scan restitch found $count $domain flops, its chains hold [tcl::mathop::+ 0 {*}$lengths]."
    }
    incr total $count
    set ordered {}
    foreach leaf [lsort -command [list apply {{order a b} {expr {[dict get $order $a] - [dict get $order $b]}}} $order] [dict keys $groups]] {
      lappend ordered {*}[restitch_serpentine [dict get $groups $leaf]]
    }

    # Stitch. Each SI pin leaves its net for its new neighbour's QN net.
    set first 0
    foreach length $lengths index $indices {
      set chain [lrange $ordered $first [expr {$first + $length - 1}]]
      incr first $length
      set moved 0
      while {$moved < $length && [is_synchronizer [[lindex $chain end] getName] $synchronizers]} {
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
        incr moved
      }
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      set previous [$scan_in getNet]
      set last_leaf ""
      foreach flop $chain {
        set shift_in [$flop findITerm SI]
        set old [$shift_in getNet]
        $shift_in disconnect
        restitch_count_dangling $old
        $shift_in connect $previous
        set previous [$flop findITerm QN]
        if {[$previous getNet] == "NULL"} {
          $previous connect [odb::dbNet_create $block "[$flop getName]_scan_QN"]
        }
        set previous [$previous getNet]
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$leaf != $last_leaf} {
          incr hops
          set last_leaf $leaf
        }
      }
      # The chain's end: the port, or the output buffer in front of it.
      set out_net [$scan_out getNet]
      set driver [$out_net getFirstOutput]
      if {$driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] &&
          [llength [$out_net getITerms]] == 1} {
        set load [[$driver getInst] findITerm A]
        set old [$load getNet]
        $load disconnect
        restitch_count_dangling $old
        $load connect $previous
      } else {
        $scan_out disconnect
        restitch_count_dangling $out_net
        $scan_out connect $previous
      }
      puts "Scan chain $index restitched: $domain, $length flops, $moved moved to the head"
    }
  }
  puts "Scan restitch: $hops changes of clock leaf along the chains, for $total flops; $::restitch_dangling nets left without loads"
}

# A net that an SI pin leaves may be left without loads, driven by a buffer of the old shift
# path. Removing those buffers here crashed the repair that follows in this session (run 21), so
# they stay, counted, and the hook before global routing (pre_global_route.tcl) removes them.
set ::restitch_dangling 0
proc restitch_count_dangling {net} {
  if {$net != "NULL" && [llength [$net getBTerms]] == 0 &&
      [llength [lsearch -all -inline -not [lmap i [$net getITerms] {$i isInputSignal}] 0]] == 0} {
    incr ::restitch_dangling
  }
}
