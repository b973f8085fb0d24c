# UNIT TAPS
# Fixed for the tree builder alone (siu_top_pre_cts.tcl), so that it clones none of them.
if {[info exists ::clock_unit_taps]} {
  foreach tap $::clock_unit_taps {
    $tap setPlacementStatus PLACED
  }
}

# PARTITION CLOCK TRUNK
# Built first, so that the partitions' pins are on their own trunk before the balance.
if {$::env(TOP_CLOCK_TRUNK)} {
  source $::env(FLOW_SCRIPTS)/siu_top_trunk.tcl
}

source $::env(FLOW_SCRIPTS)/siu_top_balance_tree.tcl
balance_builder_chains_out

# REGISTER LEAVES
# With TOP_CLOCK_LEAF_SPAN set (um), every buffer that drives register clock pins alone becomes
# TOP_CLOCK_LEAF_BUFFER, and one whose registers spread wider than the span (half perimeter) is
# copied beside each share of them, split in halves by place, before the balance. In run 28, 70
# clock pins read up to 101.8 ps of slew at TT against 60 ps, all behind five leaves of the unit
# taps' register trees: BUFx8 or BUFx12f over 51 to 166 um of 10 to 16 registers, two of them fed
# by a balance chain's BUFx4f. On run 28's placement at the tree stage, 29 copies took the clock
# pins over 75 ps at SS from 127 to 96, and the latest sink before the balance from 708.6 to
# 714.0 ps. Two more cases stay: registers close together behind a buffer 50 to 70 um away (a
# repair buffer on a long wire, or a leaf beside a dummy load). Moving such buffers to their
# registers, and splitting the leaves that also drive dummy loads, took the latest sink to
# 787.5 ps in two trials (119 and 69 moved, 86 copies), so neither is done.
if {[info exists ::env(TOP_CLOCK_LEAF_SPAN)] && $::env(TOP_CLOCK_LEAF_SPAN) > 0} {
  source $::env(FLOW_SCRIPTS)/clock_leaf_split.tcl
  lassign [::clock_leaf_split $::env(TOP_CLOCK_LEAF_SPAN) $::env(TOP_CLOCK_LEAF_BUFFER)] leaves resized copies
  global_connect
  detailed_placement
  puts "Register leaves: $leaves, $resized made $::env(TOP_CLOCK_LEAF_BUFFER), $copies copies for spans over $::env(TOP_CLOCK_LEAF_SPAN) um"
}

# FAR REGISTERS OF LEAVES WITH DUMMY LOADS
# With TOP_CLOCK_LEAF_REACH set (um), each share of a dummy-loaded leaf's registers that lies
# farther than that from the leaf gets a buffer of its own beside it, driven by the leaf
# (clock_leaf_reach.tcl), before the balance.
if {[info exists ::env(TOP_CLOCK_LEAF_REACH)] && $::env(TOP_CLOCK_LEAF_REACH) > 0} {
  source $::env(FLOW_SCRIPTS)/clock_leaf_reach.tcl
  lassign [::clock_leaf_reach $::env(TOP_CLOCK_LEAF_REACH) $::env(TOP_CLOCK_LEAF_SPAN) $::env(TOP_CLOCK_LEAF_BUFFER)] leaves buffers
  global_connect
  detailed_placement
  puts "Dummy-loaded leaves with far registers: $leaves, buffers beside their registers: $buffers"
}

# SRAM CLOCK PINS
# Each SRAM is hung on the ungated tree before the balance, and the balance then delays it to the
# latest arrival less its scheduled early offset, with a strong buffer next to the pin. Hung on a
# balanced net after the balance (run 16), the SRAMs' 25 fF pins slowed their nets and left them
# 34 to 184 ps late. The net is the input of a tree buffer within reach of the pin whose arrival is
# the latest that still lies SRAM_CLOCK_MARGIN below the SRAM's target (the latest sink before the
# SRAMs join, less the offset), so that the balance has room to add delay. Each SRAM gets a BUFx12f
# of its own at its pin, so that the tree net carries a buffer's input rather than a 25 fF pin.
# Trials of this step: hung on the earliest buffer within reach, three SRAMs on the root mux's own
# net slowed the whole tree and the balance reached 2,069 ps, so that net is never taken; hung
# without buffers of their own, six SRAMs on one repeater's net took the latest sink from 968 to
# 1,275 ps.
set block [ord::get_db_block]
set offset $::env(SRAM_CLOCK_OFFSET)
set reach [ord::microns_to_dbu $::env(SRAM_CLOCK_REACH)]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Only buffers of the ungated tree qualify, found from the root mux through buffers alone, since
# a gate's output carries its enable as well.
set taps {}
set nets {}
foreach inst [$block getInsts] {
  if {[string match u_core_clock_mux/* [$inst getName]]} {
    lappend nets [[$inst getFirstOutput] getNet]
  }
}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {$net == "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    # The trunk carries the units' taps but takes no SRAM itself.
    if {[string match trunk_* [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver != "NULL" && ![string match u_core_clock_mux/* [[$driver getInst] getName]]} {
      lappend taps [list $inst $iterm [late_arrival [get_pins [$inst getName]/A]]]
    }
    lappend nets [[$inst findITerm Y] getNet]
  }
}
puts "Ungated tree buffers: [llength $taps]"

set latest_before [tcl::mathfunc::max {*}[dict values [balance_sinks [balance_partition_latency]]]]
set bound [expr {$latest_before - $offset - $::env(SRAM_CLOCK_MARGIN)}]
puts [format "Latest sink before the SRAMs join: %.1f ps; SRAM taps at most %.1f ps" $latest_before $bound]

# The latest ungated buffer within reach of (x, y) whose input arrives by bound, as its input pin
# and that arrival; the reach doubles until one is found.
proc sram_clock_tap {taps x y reach bound} {
  for {set limit $reach} {$limit < 16 * $reach} {set limit [expr {2 * $limit}]} {
    set best ""
    foreach tap $taps {
      lassign $tap inst input arrival
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance > $limit || $arrival > $bound} {
        continue
      }
      if {$best == "" || $arrival > $best_arrival} {
        set best $input
        set best_arrival $arrival
      }
    }
    if {$best != ""} {
      return [list $best $best_arrival]
    }
  }
  return {}
}

set sram_tap_arrival [dict create]
foreach {name net_name} $::sram_clock_nets {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set found [sram_clock_tap $taps $x $y $reach $bound]
  if {$found == {}} {
    utl::error FLW 541 "No ungated clock tree buffer near $name arrives by [format %.1f $bound] ps."
  }
  lassign $found best best_arrival
  $pin connect [$best getNet]
  dict set ::balance_offsets $name $offset
  dict set sram_tap_arrival $name $best_arrival
  puts [format "SRAM %s on %s (buffer input at %.1f ps)" $name [[$best getNet] getName] $best_arrival]
}
# The buffers go in once the parasitics know the new connections.
estimate_parasitics -placement
set sram_count 0
set sram_buffer [dict create]
foreach {name net_name} $::sram_clock_nets {
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
  insert_buffer -buffer_cell $::env(BALANCE_DRIVE_BUFFER) -load_pins [get_pins $name/clk] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clksram_[incr sram_count] -net_name clksram_net_$sram_count
  # The buffer as inserted, whatever name insert_buffer gave it: the driver of the SRAM's pin.
  dict set sram_buffer $name [[[[[$block findInst $name] findITerm clk] getNet] getFirstOutput] getInst]
}
estimate_parasitics -placement

# SRAM STAGE DELAY
# The stage from a tap's input to the SRAM's pin (the tap net's wire, the SRAM's own buffer and its
# wire) is known only once the buffer is in. An SRAM whose effective arrival (its pin's arrival
# plus the offset) lies more than SRAM_CLOCK_TOLERANCE above the latest sink before the SRAMs
# joined would set the balance target for every sink, so its buffer moves to the latest ungated
# buffer within reach whose input arrives that measured stage before the SRAM's target, for up to
# SRAM_CLOCK_ROUNDS rounds.
for {set round 1} {$round <= $::env(SRAM_CLOCK_ROUNDS)} {incr round} {
  set moved 0
  set latest_sram 0
  foreach {name net_name} $::sram_clock_nets {
    set arrival [late_arrival [get_pins $name/clk]]
    set latest_sram [expr {max($latest_sram, $arrival + $offset)}]
    if {$arrival + $offset <= $latest_before + $::env(SRAM_CLOCK_TOLERANCE)} {
      continue
    }
    set stage [expr {$arrival - [dict get $sram_tap_arrival $name]}]
    set sram_bound [expr {$latest_before - $offset - $stage}]
    set buffer [dict get $sram_buffer $name]
    set input [$buffer findITerm A]
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
    set found [sram_clock_tap $taps $x $y $reach $sram_bound]
    if {$found == {}} {
      puts [format "SRAM %s: no ungated buffer within reach arrives by %.1f ps; left in place" $name $sram_bound]
      continue
    }
    lassign $found best best_arrival
    if {[$best getNet] == [$input getNet]} {
      continue
    }
    $input disconnect
    $input connect [$best getNet]
    dict set sram_tap_arrival $name $best_arrival
    incr moved
    puts [format "SRAM %s: stage %.1f ps, effective arrival %.1f ps; moved to %s (buffer input at %.1f ps)" \
      $name $stage [expr {$arrival + $offset}] [[$best getNet] getName] $best_arrival]
  }
  puts [format "SRAM round %d: latest effective arrival %.1f ps against %.1f ps, %d moved" \
    $round $latest_sram $latest_before $moved]
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}

# HOST INPUT REGISTERS
# The host input budgets count from the mean register arrival, and at sign-off the reference's early
# clock path against a port register's late one costs 10% of the insertion (about 50 ps at FF, 83 ps
# at SS), so a port register level with the mean misses hold at FF without buffers on its input, and
# those buffers then break setup at SS (run 33: ten hold buffers, 299 ps at SS, on each of 35
# registers, and -37.2 ps of setup). The registers that the host inputs reach are therefore clocked
# HOST_IN_CLOCK_OFFSET (ps at SS) before the registers, as the SRAMs are, or less where the tree
# leaves less room; 0 leaves them level.
set host_offset [expr {[info exists ::env(HOST_IN_CLOCK_OFFSET)] ? $::env(HOST_IN_CLOCK_OFFSET) : 0}]
if {$host_offset > 0} {
  # The registers that the host input ports reach through logic alone, found on the netlist.
  set host_registers {}
  set nets {}
  foreach port {host_in_data* host_in_valid host_in_last host_out_ready} {
    foreach bterm [$block getBTerms] {
      if {[string match $port [$bterm getName]]} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net == "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match ICG* $master]} {
        continue
      }
      if {[$inst findITerm CLK] != "NULL"} {
        if {[$inst getName] ni $host_registers} {
          lappend host_registers [$inst getName]
        }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  # The offset is held to the room below the latest other sink, so that it never raises the
  # balance target (on run 34's tree the registers arrived at 564 to 617 ps before the balance, the
  # latest other sink at 808.7 ps, and the whole offset was taken).
  set latest_other [tcl::mathfunc::max {*}[dict values [balance_sinks [balance_partition_latency]]]]
  set host_raw {}
  foreach name $host_registers {
    lappend host_raw [get_property [get_pins $name/CLK] arrival_max_rise]
  }
  set room [expr {$latest_other - [tcl::mathfunc::max {*}$host_raw]}]
  puts [format "Host input registers at %.1f to %.1f ps before the balance, latest other sink %.1f ps" \
    [tcl::mathfunc::min {*}$host_raw] [tcl::mathfunc::max {*}$host_raw] $latest_other]
  set host_offset [expr {min($host_offset, $room)}]
  if {$host_offset > 0} {
    foreach name $host_registers {
      dict set ::balance_offsets $name $host_offset
    }
  }
  puts [format "Host input registers clocked %.1f ps early: %d" $host_offset [llength $host_registers]]
}

balance_core_clock
set target [expr {$::balance_target - $offset}]
puts [format "SRAM target %.1f ps at the slow corner" $target]

# SCAN CHAINS
# With TOP_SCAN_RESTITCH = 1 the chains are stitched again in the order of the built tree
# (scan_restitch.tcl).
if {$::env(TOP_SCAN_RESTITCH)} {
  source $::env(FLOW_SCRIPTS)/scan_restitch.tcl
  # Every core_clk leaf is reached from the output of the root clock mux.
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_core_clock_mux/* [$inst getName]]} {
      set net [[$inst getFirstOutput] getNet]
      if {$net != "NULL"} {
        lappend roots $net
      }
    }
  }
  scan_restitch [dict create core_clk $roots]
  estimate_parasitics -placement
}

# SCAN MODE
# Case analysis holds scan_mode at 0, and repair passes a constant net by, so the net that crosses
# the die to the root mux and all eight partitions is repaired with the case lifted.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_mode]

# PORT BUFFERS
# A chain's first flop can take its scan input straight from the port after stitching. The
# buffer's name leaves out the port's brackets: as port_scan_in[0] (run 19), the final report's
# reading of the SPEF could not find it (STA-1648).
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] != "INPUT" || [$net getSigType] != "SIGNAL" || [$net isDoNotTouch] ||
      [string match *_clk* [$port getName]]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 ||
      ([llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  lassign [$port getFirstPinLocation] found x y
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_[string map {[ _ ] _} [$port getName]]
  puts "Port buffer on [$port getName]"
}

# HOLD DELAY CELLS
# The platform's delay cells (HB*xp67) are barred with every other *xp* cell. With TOP_HOLD_CELLS
# set, those named are let in for the repair after the tree only. At the fast corner an HB4xp67
# gives about 35 ps for 0.10 um2, a BUFx2 about 10 ps for 0.07 um2, and the receive inputs alone
# took some 8,000 BUFx2 (six a bit) in the trials of run 21.
set hold_cells {}
if {[info exists ::env(TOP_HOLD_CELLS)] && $::env(TOP_HOLD_CELLS) != ""} {
  set hold_cells [get_lib_cells $::env(TOP_HOLD_CELLS)]
  unset_dont_use $hold_cells
  puts "Hold delay cells let in for the repair: [llength $hold_cells]"
}
source $::env(FLOW_SCRIPTS)/post_cts.tcl
if {[llength $hold_cells] > 0} {
  set_dont_use $hold_cells
}

# HOST INPUT REGISTER ARRIVALS
if {$host_offset > 0} {
  set late {}
  foreach name $host_registers {
    lappend late [get_property [get_pins $name/CLK] arrival_max_rise]
  }
  puts [format "Host input registers: clock %.1f to %.1f ps late, target %.1f ps at the slow corner" \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [expr {$::balance_target - $host_offset}]]
}

# SRAM ARRIVALS
foreach {name net_name} $::sram_clock_nets {
  set pin [get_pins $name/clk]
  puts [format "SRAM %s clock: %.1f ps late, %.1f ps early, target %.1f ps at the slow corner" $name \
    [late_arrival $pin] [get_property $pin arrival_min_rise] $target]
}
