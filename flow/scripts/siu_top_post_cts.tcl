# PARTITION CLOCK TRUNK
# Built first, so that the register tree's delay is settled before the SRAMs pick their taps.
if {$::env(TOP_CLOCK_TRUNK)} {
  source $::env(FLOW_SCRIPTS)/siu_top_trunk.tcl
}

source $::env(FLOW_SCRIPTS)/siu_top_balance_tree.tcl

# SRAM CLOCK PINS
# Each SRAM is hung on the tree net that arrives nearest its target at the slow corner, the mean
# arrival at the top's registers less the scheduled early offset. A net's arrival is read at the
# input of one of its tree buffers within reach of the SRAM's clock pin, so that the wire added
# to the net is short.
set block [ord::get_db_block]
set offset $::env(SRAM_CLOCK_OFFSET)
set reach [ord::microns_to_dbu $::env(SRAM_CLOCK_REACH)]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set total [expr {$total + [late_arrival $pin]}]
  incr count
}
set register_mean [expr {$total / $count}]
set target [expr {$register_mean - $offset}]
puts [format "Register mean arrival %.1f ps over %d clock pins, SRAM target %.1f ps" $register_mean $count $target]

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
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] ||
        [string match trunk_r* [$inst getName]] || [string match trunk_tap* [$inst getName]]} {
      continue
    }
    lappend taps [list $inst $iterm [late_arrival [get_pins [$inst getName]/A]]]
    lappend nets [[$inst findITerm Y] getNet]
  }
}
puts "Ungated tree buffers: [llength $taps]"

foreach {name net_name} $::sram_clock_nets {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_error 1e9
  # The reach doubles until some ungated buffer lies within it.
  for {set limit $reach} {$best == "" && $limit < 16 * $reach} {set limit [expr {2 * $limit}]} {
    foreach tap $taps {
      lassign $tap inst input arrival
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance > $limit} {
        continue
      }
      set error [expr {abs($arrival - $target)}]
      if {$error < $best_error} {
        set best $input
        set best_error $error
        set best_arrival $arrival
      }
    }
  }
  if {$best == ""} {
    utl::error FLW 541 "No ungated clock tree buffer near $name."
  }
  $pin connect [$best getNet]
  puts [format "SRAM %s on %s (buffer input at %.1f ps)" $name [[$best getNet] getName] $best_arrival]
}

# SCAN MODE
# Case analysis holds scan_mode at 0, and repair passes a constant net by, so the net that crosses
# the die to the root mux and all eight partitions is repaired with the case lifted.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_mode]

# PORT BUFFERS
# A chain's first flop can take its scan input straight from the port after stitching.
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
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name port_[$port getName]
  puts "Port buffer on [$port getName]"
}

source $::env(FLOW_SCRIPTS)/post_cts.tcl

# SRAM ARRIVALS
foreach {name net_name} $::sram_clock_nets {
  set pin [get_pins $name/clk]
  puts [format "SRAM %s clock: %.1f ps late, %.1f ps early, target %.1f ps at the slow corner" $name \
    [late_arrival $pin] [get_property $pin arrival_min_rise] $target]
}
