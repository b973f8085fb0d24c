# TIMING AFTER THE CLOCK TREE
# The committed SDC is read again with the tree built, so that each port budget counts from the
# mean clock arrival at its registers (at_mean_arrival adds a -reference_pin), and the clocks are
# propagated before setup and hold are repaired at the slow and fast corners.
set ::clock_tree_built 1
read_sdc $::env(SIU_SDC)
# A level's own additions to the constraints of the repair, which the later stages keep.
if {[info exists ::env(POST_CTS_CONSTRAINTS)] && $::env(POST_CTS_CONSTRAINTS) != ""} {
  source $::env(POST_CTS_CONSTRAINTS)
}
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/rc_scale.tcl
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/balance_register_tree.tcl

# SHIFT PATH INTO THE RECEIVE CLOCK MUX
# The tree builder takes the receive logic behind the partition's u_rx_clock_mux for core_clk
# sinks and puts about 20 delay buffers on the mux's core_clk input. That input is used in shift
# only, where the delay left the receive flops 280 ps after the core flops at the fast corner and
# broke hold at scan_in[3] and removal at the receive reset synchronizers (run 13). The chain is
# taken out before timing is repaired. The top has no such mux of its own.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match u_rx_clock_mux/* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    while {1} {
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver == "NULL" || ![string match *delaybuf* [[$driver getInst] getName]] ||
          [llength [$net getITerms]] != 2} {
        break
      }
      remove_delay_buffer [$driver getInst]
      incr removed
    }
  }
}
puts "Delay buffers taken off the receive clock mux: $removed"
estimate_parasitics -placement
puts "After the tree: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
puts "After repair: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
# Repair buffers get their supply connections.
global_connect
