# SHIFT CLOCK INTO THE RECEIVE MUX
# The builder hangs the receive clock mux's core_clk input on a leaf of the core tree, so that in
# shift the receive logic took scan_clk a whole core tree late (run 28's tree stage: 429 ps at SS
# against 286 ps, 233 ps of skew). The input is taken back to the port's own net, ahead of the
# core tree's root buffer, through a buffer of its own, and the receive tree behind the mux then
# matches the core tree.
set block [ord::get_db_block]
set clock_port [$block findBTerm core_clk]
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_rx_clock_mux/* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[lsearch [$net getBTerms] $clock_port] >= 0 && [$iterm getNet] != $net} {
      # A buffer at the pin drives the wire to the mux, so that it does not load the tree's root.
      set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] rx_clock_mux_feed]
      lassign [$clock_port getFirstPinLocation] found x y
      $feed setLocation $x $y
      $feed setPlacementStatus PLACED
      set feed_net [odb::dbNet_create $block rx_clock_mux_feed_net]
      $feed_net setSigType CLOCK
      [$feed findITerm A] connect $net
      [$feed findITerm Y] connect $feed_net
      $iterm disconnect
      $iterm connect $feed_net
      incr moved
    }
  }
}
puts "Receive clock mux inputs moved to the core_clk port's net: $moved"

# REGISTER LEAVES
# With MEMBER_CLOCK_LEAF_SPAN set (um), a buffer that drives register clock pins alone (beside the
# builder's dummy loads) is copied beside each share of its registers where they spread wider than
# the span (clock_leaf_split.tcl), before the register tree's balance. In run 30 the one clock pin
# over the slew limit (61.1 ps at TT) was u_rs_parity/out_valid, 88 um east of its BUFx12f leaf
# clkbuf_4_6_0_core_clk_regs, whose other five registers and dummy load sit within 10 um of it.
if {[info exists ::env(MEMBER_CLOCK_LEAF_SPAN)] && $::env(MEMBER_CLOCK_LEAF_SPAN) > 0} {
  source $::env(FLOW_SCRIPTS)/clock_leaf_split.tcl
  lassign [::clock_leaf_split $::env(MEMBER_CLOCK_LEAF_SPAN) "" 1] leaves resized copies
  puts "Register leaves: $leaves, $copies copies for spans over $::env(MEMBER_CLOCK_LEAF_SPAN) um"
}

# SCAN CHAINS
# With MEMBER_SCAN_RESTITCH = 1 the chains are stitched again in the order of the built tree, gate
# copies and split leaves included (scan_restitch.tcl): core_clk's chains from the port, the
# receive chain from the receive clock mux.
if {$::env(MEMBER_SCAN_RESTITCH)} {
  source $::env(FLOW_SCRIPTS)/scan_restitch.tcl
  set block [ord::get_db_block]
  set rx_roots {}
  foreach inst [$block getInsts] {
    if {[string match u_rx_clock_mux/* [$inst getName]]} {
      set net [[$inst getFirstOutput] getNet]
      if {$net != "NULL"} {
        lappend rx_roots $net
      }
    }
  }
  scan_restitch [dict create core_clk [list [[$block findBTerm core_clk] getNet]] rx_clk $rx_roots]
}

# OUTPUT PORT BUFFERS
# Stitching can leave a chain's last flop driving its scan_out port straight, with functional
# loads on the same net: in runs 17 and 20 scan_out[1] came from a pattern table flop that also
# fed two cells. Every output port that is not driven by a buffer alone gets a buffer of its own
# at the port, before timing is repaired.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set count 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] != "OUTPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] &&
      [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
    continue
  }
  set name port_[string map {[ _ ] _} [$port getName]]
  set buffer [odb::dbInst_create $block $master $name]
  lassign [$port getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # A net that bears the port's name would be written as the port itself, which then had two
  # drivers and a loop through the buffer (scan_out[0] in run 25): it takes the buffer's name.
  if {[$net getName] eq [$port getName]} {
    $net rename ${name}_in
  }
  set out [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  $port disconnect
  $port connect $out
  [$buffer findITerm Y] connect $out
  puts "Port buffer on [$port getName], taken from [$net getName]"
  incr count
}
puts "Output port buffers added: $count"
global_connect
detailed_placement

source $::env(FLOW_SCRIPTS)/post_cts.tcl
