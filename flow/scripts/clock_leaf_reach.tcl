# FAR REGISTERS OF A CLOCK LEAF
# The tree builder gives some leaves a dummy load (clkload*) to balance them, places the leaf by
# the dummy, and leaves the leaf's registers far away: in run 30's routed top, the 13 clock pins
# over the slew limit (102.3 ps at TT) sat 80 um from their BUFx12f leaf and its dummy load, seven
# registers within 13 um of each other (u_cfg_fanout/g_member[4].response_data). Such a leaf is
# not split (clock_leaf_split.tcl), since moving it or copying it from its input net moves the
# long wire ahead of it. Instead each share of its registers (halved by place until it spans at
# most SPAN um, half perimeter) whose centre lies more than REACH um from the leaf gets a buffer
# of MASTER at that centre, driven by the leaf: the leaf then drives one input over the long
# wire, and the new buffer drives the registers over short ones. The balance that follows
# takes up the buffer's delay. Returns {leaves buffers}.
source $::env(FLOW_SCRIPTS)/clock_leaf_split.tcl

proc ::clock_leaf_reach {reach_um span_um master_name} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDefUnits])}]
  set span [expr {round($span_um * [$block getDefUnits])}]
  set master [[ord::get_db] findMaster $master_name]
  set leaves {}
  foreach leaf [::clock_leaves 1] {
    if {[lindex $leaf 3] > 0} {
      lappend leaves $leaf
    }
  }
  set touched 0
  set buffers 0
  foreach leaf $leaves {
    lassign $leaf inst out items
    set box [$inst getBBox]
    set leaf_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set leaf_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set number 0
    set found 0
    foreach part [::place_split $items 0 $span] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 2}]] / [llength $part]}]
      if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $reach} {
        continue
      }
      set name [$inst getName]_far$number
      incr number
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $out
      [$buffer findITerm Y] connect $net
      foreach item $part {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr buffers
      set found 1
    }
    incr touched $found
  }
  return [list $touched $buffers]
}
