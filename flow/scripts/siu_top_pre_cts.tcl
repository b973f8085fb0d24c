source $::env(FLOW_SCRIPTS)/pre_cts.tcl

# The top's clock nets are routed on M6 and M7 (siu_top_pre_global_route.tcl), so the tree is
# planned with M7's resistance and capacitance.
set_wire_rc -clock -layer $::env(TOP_CLOCK_PLAN_LAYER)

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers around them. Their clock pins are taken off the net here and hung on the register
# tree after it is built, at the scheduled early offset.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] != "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [expr {[llength $::sram_clock_nets] / 2}]"

# PARTITION CLOCK PINS
# With TOP_CLOCK_TRUNK, the partitions' core_clk pins are taken off the net as well and reached by
# a trunk of their own after the tree is built (siu_top_trunk.tcl).
set ::partition_clock_pins {}
set ::partition_root_net ""
if {$::env(TOP_CLOCK_TRUNK)} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] != "siu_member"} {
      continue
    }
    set pin [$inst findITerm core_clk]
    set net [$pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {![string match u_core_clock_mux/* $driver]} {
      utl::error FLW 556 "[$inst getName]/core_clk is driven by '$driver', not by the root clock mux."
    }
    if {$::partition_root_net != "" && $::partition_root_net != [$net getName]} {
      utl::error FLW 557 "The partitions' core_clk pins are on more than one net."
    }
    set ::partition_root_net [$net getName]
    lappend ::partition_clock_pins [$inst getName]
    $pin disconnect
  }
  puts "Partition clock pins taken off the tree: [llength $::partition_clock_pins], from $::partition_root_net"
}

# CLOCK GATE CLONES
# With TOP_CLOCK_GATE_FANOUT set, a clock gate with more register loads than that is cloned, each
# clone beside its share of the loads, split by place. A gate takes its clock as early as its own
# subtree is deep: in run 18 the 71 gates took it 50 to 200 ps before their registers, and the
# enable from host_out_ready missed setup at u_host_if's gate by 117 ps.
# With TOP_CLOCK_GATE_SPAN set (um), a share is also split while its loads spread wider than that
# (half perimeter), and a gate of fewer loads whose loads spread that wide is cloned as well.
if {[info exists ::env(TOP_CLOCK_GATE_FANOUT)] && $::env(TOP_CLOCK_GATE_FANOUT) > 0} {
  set block [ord::get_db_block]
  set limit $::env(TOP_CLOCK_GATE_FANOUT)
  set gate_span [expr {[info exists ::env(TOP_CLOCK_GATE_SPAN)] ? round($::env(TOP_CLOCK_GATE_SPAN) * [$block getDefUnits]) : 0}]
  set cloned 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  source $::env(FLOW_SCRIPTS)/place_split.tcl
  foreach gate $gates {
    set out [[$gate findITerm GCLK] getNet]
    if {$out == "NULL"} {
      continue
    }
    set items {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set parts [place_split $items $limit $gate_span]
    if {[llength $parts] < 2} {
      continue
    }
    # The first part stays on the gate itself, which moves to its centre.
    set number 0
    foreach part $parts {
      set x [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 2}]] / [llength $part]}]
      if {$number == 0} {
        $gate setLocation $x $y
        incr number
        continue
      }
      set name [$gate getName]_clone$number
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net != "NULL"} {
          [$clone findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach item $part {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr number
      incr cloned
    }
  }
  # Each gate and clone drives its registers straight, sized for their count, and the builder
  # builds no tree below it (TOP_CLOCK_GATE_DIRECT), as in the partition.
  if {$::env(TOP_CLOCK_GATE_DIRECT)} {
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm GCLK] getNet]
      if {$out == "NULL"} {
        continue
      }
      set count [expr {[llength [$out getITerms]] - 1}]
      set size [expr {$count <= 4 ? "ICGx2" : ($count <= 10 ? "ICGx4" : "ICGx5")}]
      $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    }
  }
  detailed_placement
  puts "Clock gate clones: $cloned, for gates of more than $limit registers"
}

# UNIT TAPS
# With TOP_CLOCK_UNITS = 1, the sinks left on the root mux's net are grouped by the unit that holds
# them (the first level of the instance name), each group is moved behind a tap buffer of its own
# at its centre, and the tree builder builds only below the taps and the clock gates. Run 18's
# builder gave the clock gates and the registers two trees that parted near the root, one of
# chained cells and one of long wires. Balanced at SS, they stood 300 ps apart at FF inside one
# delay unit (u_delay_unit7: a gated launch at 653 ps, an ungated capture at 960 ps), and hold
# failed by 250 ps. Behind one tap, a unit's registers share their clock down to the tap.
if {[info exists ::env(TOP_CLOCK_UNITS)] && $::env(TOP_CLOCK_UNITS)} {
  set block [ord::get_db_block]
  set root ""
  foreach inst [$block getInsts] {
    if {![string match u_core_clock_mux/* [$inst getName]]} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net != "NULL" && ($root == "" || [llength [$net getITerms]] > [llength [$root getITerms]])} {
      set root $net
    }
  }
  if {$root == ""} {
    utl::error FLW 590 "No output net of u_core_clock_mux found."
  }
  set groups [dict create]
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match u_core_clock_mux/* [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set unit [lindex [split [$inst getName] /] 0]
    if {$unit == [$inst getName]} {
      set unit top
    }
    dict lappend groups $unit $iterm
  }
  # Units with few sinks share one tap.
  set merged [dict create]
  dict for {unit iterms} $groups {
    set key [expr {[llength $iterms] < $::env(TOP_CLOCK_UNIT_MIN) ? "misc" : $unit}]
    dict lappend merged $key {*}$iterms
  }
  # With TOP_CLOCK_UNIT_SPAN set (um), a unit whose sinks spread wider than that (half perimeter)
  # gets a tap for each share of them, split in halves by place, and each tap joins the trunk on
  # its own (siu_top_trunk.tcl), so that no builder's tree below a tap has to cross a whole unit.
  if {[info exists ::env(TOP_CLOCK_UNIT_SPAN)] && $::env(TOP_CLOCK_UNIT_SPAN) > 0} {
    source $::env(FLOW_SCRIPTS)/place_split.tcl
    set span [expr {$::env(TOP_CLOCK_UNIT_SPAN) * [$block getDefUnits]}]
    set shares [dict create]
    dict for {unit iterms} $merged {
      set items {}
      foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      set parts [::place_split $items 0 $span]
      set number 0
      foreach part $parts {
        set key [expr {[llength $parts] > 1 ? "$unit.$number" : $unit}]
        dict set shares $key $part
        incr number
      }
    }

    # Shares of fewer than TOP_CLOCK_UNIT_MIN sinks, mostly a unit's outliers beside another
    # unit, join the nearest share that has enough, whatever its unit.
    set centres [dict create]
    dict for {key part} $shares {
      set x [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 2}]] / [llength $part]}]
      dict set centres $key [list $x $y]
    }
    set large [dict filter $shares script {key part} {expr {[llength $part] >= $::env(TOP_CLOCK_UNIT_MIN)}}]
    if {[dict size $large] > 0} {
      dict for {key part} $shares {
        if {[dict exists $large $key]} {
          continue
        }
        lassign [dict get $centres $key] x y
        set nearest ""
        dict for {other unused} $large {
          lassign [dict get $centres $other] other_x other_y
          set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$nearest == "" || $distance < $nearest_distance} {
            set nearest $other
            set nearest_distance $distance
          }
        }
        dict lappend large $nearest {*}$part
      }
      set shares $large
    }
    set merged [dict map {key part} $shares {lmap item $part {lindex $item 0}}]
  }
  set master [[ord::get_db] findMaster $::env(TOP_CLOCK_UNIT_BUFFER)]
  set clk_nets {}
  set ::clock_unit_taps {}
  set index 0
  dict for {unit iterms} $merged {
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set tap [odb::dbInst_create $block $master clkunit_tap_$index]
    lappend ::clock_unit_taps $tap
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    set net [odb::dbNet_create $block clkunit_net_$index]
    $net setSigType CLOCK
    [$tap findITerm A] connect $root
    [$tap findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend clk_nets [$net getName]
    puts [format "Unit tap %d for %s: %d sinks at (%.1f, %.1f)" $index $unit [llength $iterms] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr index
  }
  # The gates' own nets get trees as well, since the builder builds only the nets it is given,
  # unless the gates drive their registers straight.
  foreach inst [$block getInsts] {
    if {!$::env(TOP_CLOCK_GATE_DIRECT) && [string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net != "NULL"} {
        lappend clk_nets [$net getName]
      }
    }
  }
  detailed_placement
  # The builder clones a net's driver for each group of sinks that a long Steiner edge parts from
  # the rest, and builds no tree below a clone, whose net is not in the list it is given: in run
  # 26 it cloned the taps of u_delay_unit3 and u_delay_unit7, left each tap one sink, and 222
  # registers hung on single balance buffers at up to 190 ps of clock slew at TT. It leaves a
  # fixed driver alone, so the taps are fixed for the build and placed again after it
  # (siu_top_post_cts.tcl).
  foreach tap $::clock_unit_taps {
    $tap setPlacementStatus LOCKED
  }
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
    -clk_nets $clk_nets]
  puts "Unit taps: $index, clock nets for the builder: [llength $clk_nets]"
}
