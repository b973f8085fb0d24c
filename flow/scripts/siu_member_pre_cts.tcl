source $::env(FLOW_SCRIPTS)/pre_cts.tcl

# CLOCK GATES WITH THEIR REGISTERS
# A table register's 32 flops lie in 32 bit slices, up to 100 um apart, so the builder gave each
# gate a tree of its own three levels deep (run 26: 377 ps to the latest sink at SS). Each gate is
# copied beside every cluster of at most MEMBER_GATE_CLUSTER of its registers and sized for that
# cluster, and drives it straight. The builder then builds only the root nets (CTS_ARGS), with
# the gates as its sinks.
# A cluster is also split while its registers spread wider than MEMBER_GATE_SPAN um (half
# perimeter; 0: no bound). In run 29, fourteen ICGx5 copies of u_pattern_table each drove 16
# registers spread over 41 to 55 um, and their 63 clock pins read up to 69.5 ps of slew at TT
# against 60 ps.
set block [ord::get_db_block]
set limit $::env(MEMBER_GATE_CLUSTER)
set gate_span [expr {[info exists ::env(MEMBER_GATE_SPAN)] ? $::env(MEMBER_GATE_SPAN) * [$block getDefUnits] : 0}]
source $::env(FLOW_SCRIPTS)/place_split.tcl

proc gate_master {count} {
  set size [expr {$count <= 4 ? "ICGx2" : ($count <= 10 ? "ICGx4" : "ICGx5")}]
  return [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set out [[$gate findITerm GCLK] getNet]
  if {$out == "NULL"} {
    continue
  }
  set items {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend items [list $iterm $x $y]
    }
  }
  set number 0
  foreach part [place_split $items $limit $gate_span] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 2}]] / [llength $part]}]
    if {$number == 0} {
      $gate swapMaster [gate_master [llength $part]]
      $gate setLocation $x $y
      incr number
      continue
    }
    set name [$gate getName]_copy$number
    set module [$gate getModule]
    if {$module == "NULL"} {
      set copy [odb::dbInst_create $block [gate_master [llength $part]] $name]
    } else {
      set copy [odb::dbInst_create $block [gate_master [llength $part]] $name 0 $module]
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net != "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach item $part {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr number
    incr copies
  }
}
global_connect
detailed_placement
puts "Clock gates: [llength $gates], copies beside their registers: $copies"
