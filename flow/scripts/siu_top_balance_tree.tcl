# CORE CLOCK BALANCE
# The tree builder balances its branches with chains of delay buffers from its own estimates, and
# its long-wire repair then adds buffers after the balance. In run 14 that left the top's
# registers spread over 326 ps at SS, with gated branches 250 ps ahead of ungated ones. Here every
# builder chain is taken out, long nets are repaired, and each branch is delayed from the top down
# until every sink's effective arrival meets the latest one. A partition's effective arrival is its
# pin's arrival plus the clock tree path that its view states. An SRAM's effective arrival is its
# pin's arrival plus its scheduled early offset, so that the balance leaves it that much before
# the registers; the host input registers take a scheduled offset in the same way.
#
# The script defines procedures only: siu_top_post_cts.tcl takes the builder's chains out
# (balance_builder_chains_out), hangs the SRAMs on the tree and then balances (balance_core_clock).

proc balance_remove_buffer {inst} {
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

# Clock input of a tree cell: A of a buffer, CLK of a clock gate.
proc balance_clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm != "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# PARTITION LATENCY
# The view's max_clock_tree_path on core_clk, at the slow corner, read from the Liberty once.
proc balance_partition_latency {} {
  if {[info exists ::balance_partition_latency_ps]} {
    return $::balance_partition_latency_ps
  }
  foreach library $::env(MACRO_SLOW_LIBS) {
    set text [read [open $library]]
    if {![regexp {cell\s*\(\s*"?siu_member"?\s*\)} $text]} {
      continue
    }
    set start [string first {pin("core_clk")} $text]
    if {$start < 0} {
      utl::error FLW 570 "$library has no core_clk pin."
    }
    set rest [string range $text $start end]
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $rest -> latency]} {
      utl::error FLW 571 "$library gives core_clk no max_clock_tree_path."
    }
    set ::balance_partition_latency_ps $latency
    return $latency
  }
  utl::error FLW 572 "No slow view of siu_member among MACRO_SLOW_LIBS."
}

# SINKS
# Each core_clk sink's clock pin, as a database pin, with its effective late arrival at the slow
# corner. ::balance_offsets gives the scheduled early offset of an instance by its name.
set ::balance_offsets [dict create]
proc balance_sinks {partition_latency} {
  set sinks {}
  foreach pin [all_registers -clock_pins -rise_clock core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set name [[$iterm getInst] getName]
    if {[dict exists $::balance_offsets $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[[[$iterm getInst] getMaster] getName] == "siu_member"} {
      if {[[$iterm getMTerm] getName] != "core_clk"} {
        continue
      }
      set arrival [expr {$arrival + $partition_latency}]
    }
    dict set sinks $iterm $arrival
  }
  # Sinks with a scheduled offset (the SRAMs' clk pins and the host input registers' CLK pins),
  # whether or not the timer counts them as registers.
  dict for {name offset} $::balance_offsets {
    set inst [[ord::get_db_block] findInst $name]
    set iterm [$inst findITerm clk]
    if {$iterm == "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    set arrival [get_property [get_pins $name/[[$iterm getMTerm] getName]] arrival_max_rise]
    dict set sinks $iterm [expr {$arrival + $offset}]
  }
  return $sinks
}

proc balance_parent {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    return "NULL"
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    return "NULL"
  }
  set inst [$driver getInst]
  if {[string match u_core_clock_mux/* [$inst getName]]} {
    return "NULL"
  }
  return $inst
}

# TREE
# Nodes are clock input pins: a sink's own pin, or the clock input of a tree cell. For each node,
# the latest effective arrival below it and its children.
proc balance_tree {sinks} {
  global balance_latest balance_children balance_top
  array unset balance_latest
  array unset balance_children
  set balance_top {}
  dict for {iterm arrival} $sinks {
    set node $iterm
    while {1} {
      if {![info exists balance_latest($node)] || $balance_latest($node) < $arrival} {
        set balance_latest($node) $arrival
      }
      set parent [balance_parent $node]
      if {$parent == "NULL"} {
        if {$node ni $balance_top} {
          lappend balance_top $node
        }
        break
      }
      set input [balance_clock_input $parent]
      if {$input == "NULL"} {
        utl::error FLW 573 "Clock tree cell [$parent getName] has no clock input."
      }
      if {![info exists balance_children($input)]} {
        set balance_children($input) {}
      }
      if {$node ni $balance_children($input)} {
        lappend balance_children($input) $node
      }
      set node $input
    }
  }
}

# Delay chain in front of one or more clock inputs on one net, placed at their centre. The buffer
# next to the loads is a strong one where it drives several pins or a partition.
set ::balance_count 0
proc balance_insert {iterms count} {
  set pins {}
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    incr x_sum $x
    incr y_sum $y
  }
  set location [list [ord::dbu_to_microns [expr {$x_sum / [llength $iterms]}]] \
    [ord::dbu_to_microns [expr {$y_sum / [llength $iterms]}]]]
  set master [[[lindex $iterms 0] getInst] getMaster]
  set strong [expr {[llength $iterms] > 1 || [$master isBlock]}]
  for {set i 0} {$i < $count} {incr i} {
    incr ::balance_count
    set cell [expr {$strong && $i == $count - 1 ? $::env(BALANCE_DRIVE_BUFFER) : $::env(BALANCE_DELAY_BUFFER)}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name clkbalance_$::balance_count -net_name clkbalance_net_$::balance_count
  }
}

# Each branch is delayed from the top down, as high in the tree as its latest sink allows. Register
# pins that share a net and need the same number of buffers share one chain.
proc balance_round {target step} {
  global balance_latest balance_children balance_top
  set inserted 0
  set queue {}
  foreach node $balance_top {
    lappend queue [list $node 0.0]
  }
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] node added
    set queue [lrange $queue 1 end]
    set count [expr {int(($target - $balance_latest($node) - $added) / $step)}]
    if {![info exists balance_children($node)]} {
      continue
    }
    if {$count > 0} {
      balance_insert [list $node] $count
      set added [expr {$added + $count * $step}]
      incr inserted $count
    }
    set groups {}
    foreach child $balance_children($node) {
      if {[info exists balance_children($child)]} {
        lappend queue [list $child $added]
        continue
      }
      set count [expr {int(($target - $balance_latest($child) - $added) / $step)}]
      if {$count > 0} {
        dict lappend groups $count $child
      }
    }
    dict for {count pins} $groups {
      balance_insert $pins $count
      incr inserted $count
    }
  }
  return $inserted
}

# Mean delay of the inserted buffers, from input to output.
proc balance_step {} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbalance_* [$inst getName]]} {
      continue
    }
    set name [$inst getName]
    set sum [expr {$sum + [get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    incr count
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

proc balance_report {label sinks} {
  set values [dict values $sinks]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "%s: %d sinks, effective arrival %.1f to %.1f ps, mean %.1f ps" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

# BUILDER CHAINS OUT
proc balance_builder_chains_out {} {
  set_propagated_clock [all_clocks]
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *delaybuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      balance_remove_buffer $inst
      incr removed
    }
  }
  puts "Tree builder's delay buffers removed: $removed"
  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement
}

# BALANCE
# The latest effective arrival is the target, kept in ::balance_target.
proc balance_core_clock {} {
  set partition_latency [balance_partition_latency]
  puts [format "Partition clock tree path: %.1f ps" $partition_latency]
  set sinks [balance_sinks $partition_latency]
  balance_report "Before the balance" $sinks
  set target [tcl::mathfunc::max {*}[dict values $sinks]]
  set ::balance_target $target
  puts [format "Balance target: %.1f ps" $target]

  # A first round with a long step stays short of the target, and later rounds use the measured
  # delay of a buffer in place.
  set step $::env(BALANCE_FIRST_STEP)
  foreach round {1 2 3 4} {
    balance_tree $sinks
    set inserted [balance_round $target $step]
    estimate_parasitics -placement
    set sinks [balance_sinks $partition_latency]
    set step [balance_step]
    balance_report [format "Round %d, %d delay buffers of %.1f ps" $round $inserted $step] $sinks
    if {$inserted == 0} {
      break
    }
  }
  puts "Balance buffers inserted: $::balance_count"
}
