# REGISTER LEAVES SPLIT BY SPAN
# Shared by the top (siu_top_post_cts.tcl) and the partition (siu_member_post_cts.tcl). A leaf is
# a buffer whose output net drives register clock pins alone and no port. With MASTER set, every
# leaf becomes that cell; a leaf whose registers spread wider than SPAN um (half perimeter) is
# copied beside each share of them, halved by place (place_split.tcl), each copy of the leaf's
# own cell fed from the leaf's input net. With KEEP_DUMMIES set, the tree builder's dummy loads
# (clkload*) do not keep a buffer from being a leaf, and stay on the leaf's own net. Returns
# {leaves resized copies}.
source $::env(FLOW_SCRIPTS)/place_split.tcl

# A leaf is returned as {inst out items dummies}, each item {iterm x y} for one register clock
# pin. With SKIP_DUMMIES set, dummy loads are counted and left out of the items.
proc ::clock_leaves {skip_dummies} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out == "NULL" || [llength [$out getBTerms]] > 0} {
      continue
    }
    set items {}
    set registers 1
    set dummies 0
    foreach iterm [$out getITerms] {
      set load [$iterm getInst]
      if {$load == $inst} {
        continue
      }
      if {$skip_dummies && [string match clkload* [$load getName]]} {
        incr dummies
        continue
      }
      if {![[$load getMaster] isSequential] || [[$iterm getMTerm] getName] != "CLK"} {
        set registers 0
        break
      }
      set box [$load getBBox]
      lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$registers && [llength $items] > 0} {
      lappend leaves [list $inst $out $items $dummies]
    }
  }
  return $leaves
}

proc ::clock_leaf_split {span_um master_name {keep_dummies 0}} {
  set block [ord::get_db_block]
  set span [expr {round($span_um * [$block getDefUnits])}]
  set leaf_master NULL
  if {$master_name != ""} {
    set leaf_master [[ord::get_db] findMaster $master_name]
  }
  set leaves [::clock_leaves $keep_dummies]
  set resized 0
  set copies 0
  foreach leaf $leaves {
    lassign $leaf inst out items
    if {$leaf_master != "NULL" && [$inst getMaster] != $leaf_master} {
      $inst swapMaster $leaf_master
      incr resized
    }
    set parts [::place_split $items 0 $span]
    if {[llength $parts] < 2} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set number 0
    foreach part $parts {
      set x [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 2}]] / [llength $part]}]
      if {$number == 0} {
        $inst setLocation $x $y
        incr number
        continue
      }
      set name [$inst getName]_leaf$number
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $input
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$copy findITerm Y] connect $net
      foreach item $part {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr number
      incr copies
    }
  }
  return [list [llength $leaves] $resized $copies]
}
