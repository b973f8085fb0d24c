# REGISTER TREE
# The tree builder gives the ungated registers a tree of their own (core_clk_regs), rooted at
# clkbuf_regs_0_ behind its own delay buffers (delaybuf_*), and balances it against its estimate of
# the gated branches. That estimate can run either way: the registers came about 40 ps after the
# mean of the gated ones at the slow corner in the builder's stock tree, and 57.5 ps before them
# in run 28's partition, whose gates drive their registers straight. This one step measures the
# tree's mean arrival against the other core registers' and moves it to them:
# - with REGISTER_TREE_BUFFER set, the tree's buffers are first swapped to that cell (the BUFx8
#   leaves on long wires gave 74.9 ps of clock pin slew at TT in run 28's partition);
# - a tree late by more than half a delay buffer loses the builder's delay buffers at its root,
#   one at a time;
# - with REGISTER_TREE_DELAY_BUFFER set, a tree early by more than REGISTER_TREE_TOLERANCE ps gets
#   delay buffers of that cell at its root, one at a time, at most REGISTER_TREE_DELAY_LIMIT.
# The receive registers are left out of both means. Without the two cells set (the top), the step
# only takes delay buffers away, as before.
proc register_tree_means {} {
  set tree_sum 0.0
  set tree_count 0
  set other_sum 0.0
  set other_count 0
  set receive {}
  foreach clock [get_clocks -quiet rx_clk*] {
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
      dict set receive [get_full_name $pin] 1
    }
  }
  foreach pin [all_registers -clock_pins -rise_clock core_clk] {
    if {[dict exists $receive [get_full_name $pin]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[string match *core_clk_regs* [get_full_name $driver]]} {
      set tree_sum [expr {$tree_sum + $arrival}]
      incr tree_count
    } else {
      set other_sum [expr {$other_sum + $arrival}]
      incr other_count
    }
  }
  if {$tree_count == 0 || $other_count == 0} {
    return {}
  }
  return [list [expr {$tree_sum / $tree_count}] [expr {$other_sum / $other_count}] $tree_count $other_count]
}

# The buffer that drives the tree's top net (core_clk_regs).
proc register_tree_root {} {
  set net [[ord::get_db_block] findNet core_clk_regs]
  if {$net == "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

proc root_delay_buffers {root} {
  set chain {}
  set net [[$root findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![string match delaybuf_* [[$driver getInst] getName]] ||
        [llength [$net getITerms]] != 2} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

proc remove_delay_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] != $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc add_delay_buffer {root master index} {
  set block [ord::get_db_block]
  set input [[$root findITerm A] getNet]
  set buffer [odb::dbInst_create $block $master regtree_delay_$index]
  lassign [$root getLocation] x y
  $buffer setLocation $x [expr {$y + 270 * ($index + 1)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block regtree_delay_${index}_net]
  $net setSigType CLOCK
  [$root findITerm A] disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  [$root findITerm A] connect $net
}

set block [ord::get_db_block]
if {[info exists ::env(REGISTER_TREE_BUFFER)] && $::env(REGISTER_TREE_BUFFER) != ""} {
  set big [[ord::get_db] findMaster $::env(REGISTER_TREE_BUFFER)]
  set upsized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {([string match *core_clk_regs* $name] || [string match *rx_clk_int_regs* $name]) &&
        [string match BUF* $master] && $master != $::env(REGISTER_TREE_BUFFER)} {
      $inst swapMaster $big
      incr upsized
    }
  }
  puts "Register tree buffers swapped to $::env(REGISTER_TREE_BUFFER): $upsized"
}

estimate_parasitics -placement
set root [register_tree_root]
set means [register_tree_means]
if {$root != "NULL" && $means != {}} {
  lassign $means tree other tree_count other_count
  puts [format "Register tree: %d pins at %.1f ps, other registers: %d pins at %.1f ps" $tree_count $tree $other_count $other]
  foreach inst [root_delay_buffers $root] {
    set name [$inst getName]
    set step [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    if {$tree - $other < $step / 2} {
      break
    }
    remove_delay_buffer $inst
    estimate_parasitics -placement
    lassign [register_tree_means] tree other
    puts [format "Removed %s: register tree at %.1f ps, other registers at %.1f ps" $name $tree $other]
  }
  if {[info exists ::env(REGISTER_TREE_DELAY_BUFFER)] && $::env(REGISTER_TREE_DELAY_BUFFER) != ""} {
    set master [[ord::get_db] findMaster $::env(REGISTER_TREE_DELAY_BUFFER)]
    set tolerance $::env(REGISTER_TREE_TOLERANCE)
    set limit $::env(REGISTER_TREE_DELAY_LIMIT)
    set added 0
    while {$tree < $other - $tolerance && $added < $limit} {
      set gap [expr {$other - $tree}]
      add_delay_buffer $root $master $added
      estimate_parasitics -placement
      lassign [register_tree_means] tree other
      puts [format "Added regtree_delay_%d: register tree at %.1f ps, other registers at %.1f ps" $added $tree $other]
      # A stage that leaves the tree further from the others than before goes again (run 29's
      # fourth stage took it from 6.0 ps early to 11.7 ps late in a trial).
      if {abs($tree - $other) > $gap} {
        remove_delay_buffer [[ord::get_db_block] findInst regtree_delay_$added]
        estimate_parasitics -placement
        lassign [register_tree_means] tree other
        puts [format "Removed it again: register tree at %.1f ps, other registers at %.1f ps" $tree $other]
        break
      }
      incr added
    }
  }
} else {
  puts "Register tree: none found"
}
