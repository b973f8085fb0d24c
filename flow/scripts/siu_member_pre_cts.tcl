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
# With MEMBER_GATE_COPY = buffer each cluster gets a clock buffer instead, and the clusters are
# grouped by place (MEMBER_GATE_GROUP, MEMBER_GATE_GROUP_SPAN), the gate or a copy of it in the
# middle of each group. Sign-off's gate-level model gives every gated clock its own trigger, and
# with 960 copies it ran about 80 times slower than the synthesized netlist's (run 32).
set block [ord::get_db_block]
set limit $::env(MEMBER_GATE_CLUSTER)
set copy_kind [expr {[info exists ::env(MEMBER_GATE_COPY)] ? $::env(MEMBER_GATE_COPY) : "gate"}]
set group_limit [expr {[info exists ::env(MEMBER_GATE_GROUP)] ? $::env(MEMBER_GATE_GROUP) : 0}]
set group_span [expr {[info exists ::env(MEMBER_GATE_GROUP_SPAN)] ? $::env(MEMBER_GATE_GROUP_SPAN) * [$block getDefUnits] : 0}]
if {$copy_kind ni {gate buffer}} {
  utl::error FLW 620 "MEMBER_GATE_COPY is $copy_kind; it must be gate or buffer."
}
set gate_span [expr {[info exists ::env(MEMBER_GATE_SPAN)] ? $::env(MEMBER_GATE_SPAN) * [$block getDefUnits] : 0}]
source $::env(FLOW_SCRIPTS)/place_split.tcl

proc gate_master {count} {
  set size [expr {$count <= 4 ? "ICGx2" : ($count <= 10 ? "ICGx4" : "ICGx5")}]
  return [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
}

proc cluster_buffer_master {count} {
  set size [expr {$count <= 4 ? "BUFx4f" : ($count <= 10 ? "BUFx8" : "BUFx12f")}]
  return [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
set buffers 0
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
  set parts [place_split $items $limit $gate_span]
  if {$copy_kind == "buffer" && [llength $parts] > 1} {
    # Clusters as items {part x y} at their centres, grouped by place: each group gets the gate
    # (the first) or a copy of it in its middle, and each cluster a buffer at its centre.
    set clusters {}
    foreach part $parts {
      lappend clusters [list $part \
        [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / [llength $part]}] \
        [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 2}]] / [llength $part]}]]
    }
    set module [$gate getModule]
    set group_number 0
    foreach group [place_split $clusters $group_limit $group_span] {
      set x [expr {[tcl::mathop::+ {*}[lmap c $group {lindex $c 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap c $group {lindex $c 2}]] / [llength $group]}]
      set master [[ord::get_db] findMaster [expr {[llength $group] <= 4 ? "ICGx4" : "ICGx5"}]_ASAP7_75t_L]
      if {$group_number == 0} {
        set group_gate $gate
        $gate swapMaster $master
        set group_net $out
      } else {
        set name [$gate getName]_copy$group_number
        if {$module == "NULL"} {
          set group_gate [odb::dbInst_create $block $master $name]
        } else {
          set group_gate [odb::dbInst_create $block $master $name 0 $module]
        }
        $group_gate setPlacementStatus PLACED
        foreach pin {CLK ENA SE} {
          set net [[$gate findITerm $pin] getNet]
          if {$net != "NULL"} {
            [$group_gate findITerm $pin] connect $net
          }
        }
        set group_net [odb::dbNet_create $block ${name}_gclk]
        $group_net setSigType CLOCK
        [$group_gate findITerm GCLK] connect $group_net
        incr copies
      }
      $group_gate setLocation $x $y
      foreach cluster $group {
        lassign $cluster part cx cy
        set name [$gate getName]_leaf$buffers
        if {$module == "NULL"} {
          set buffer [odb::dbInst_create $block [cluster_buffer_master [llength $part]] $name]
        } else {
          set buffer [odb::dbInst_create $block [cluster_buffer_master [llength $part]] $name 0 $module]
        }
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $group_net
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach item $part {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr buffers
      }
      incr group_number
    }
    continue
  }
  set number 0
  foreach part $parts {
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
puts "Clock gates: [llength $gates], copies beside their registers: $copies, clock buffers behind gates: $buffers"
