# PARTITION CLOCK PIN TRIM
# The tree stage balances the trunk to the partitions' core_clk pins on placement estimates; on the
# extracted routed layout the pins' late arrivals at SS spread wider, and that spread adds to the
# register skew across the levels. clock_trim_partition_pins narrows it by threshold-voltage swaps
# of the trunk's own buffers (L, R and SL share one footprint and pin layout, so no cell moves and
# no wire changes). The reference is the pin arrival at which a partition's latest register (the
# pin plus its view's clock tree path, with the SDC's late derate ECO_CLOCK_TRIM_DERATE) meets the
# top's latest register, held within the pins' own spread. One swap at a time, a step faster on a
# buffer that feeds only pins after the reference or a step slower on one that feeds only pins
# before it, whichever narrows most the spread across the levels that the trunk sets (the later of
# the top's and the partitions' latest registers, less the earliest pin), until the pins lie within
# ECO_CLOCK_TRIM_TOLERANCE (ps), no swap narrows it, or ECO_CLOCK_TRIM_SWAPS swaps are made. A
# trunk buffer that also feeds unit taps moves the top's registers too, which the spread counts.
# Every swap is timed on the loaded parasitics; the arrivals are read at the slow corner.
#
# As a session of the top's ECO it reads the extracted routed layout with the swaps of eco_vt.tcl
# and lists its own swaps in 5_2_eco_clock_trim.txt, which eco_vt_apply.py makes on the routed
# database with the others. With ::clock_trim_procedures_only set it defines the procedures only.

# balance_partition_latency reads the partition view's clock tree path (the tree stage's procedures).
source [file join [file dirname [info script]] siu_top_balance_tree.tcl]

proc clock_trim_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "siu_member"} {
      lappend pins [$inst findITerm core_clk]
    }
  }
  return $pins
}

proc clock_trim_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/core_clk]
  return [expr {[get_property $pin arrival_max_rise]}]
}

# The buffers between the root clock mux and a pin, nearest the pin first.
proc clock_trim_chain {iterm} {
  set chain {}
  while {1} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
  return $chain
}

# The same cell one threshold-voltage step faster (+1: R to L, L to SL) or slower (-1), or "".
proc clock_trim_flavor {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavor] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $stem[lindex $order $index]
  if {[[ord::get_db] findMaster $name] == "NULL"} {
    return ""
  }
  return $name
}

# The latest core_clk register of the top itself, the partitions and SRAMs left out.
proc clock_trim_top_latest {} {
  set latest 0
  foreach pin [all_registers -clock_pins -rise_clock core_clk] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc clock_trim_spread {pins} {
  set arrivals [lmap pin $pins {clock_trim_arrival $pin}]
  return [list [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $arrivals]
}

proc clock_trim_report {label pins} {
  set parts {}
  foreach pin $pins {
    lappend parts [format "%s %.1f" [[$pin getInst] getName] [clock_trim_arrival $pin]]
  }
  lassign [clock_trim_spread $pins] spread
  puts [format "Partition clock pins %s: spread %.1f ps at SS (%s)" $label $spread [join $parts {, }]]
}

# The spread of core_clk registers across the levels, as far as the trunk's buffers move it: the
# later of the top's latest register and the partitions' latest (the latest pin plus the view's
# clock tree path with the late derate), less the earliest pin. The partitions' own spread below
# their pins is left out, since no swap here changes it.
proc clock_trim_objective {pins path} {
  set arrivals [lmap pin $pins {clock_trim_arrival $pin}]
  set top [clock_trim_top_latest]
  set latest [expr {max($top, [tcl::mathfunc::max {*}$arrivals] + $path)}]
  return [list [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}] $arrivals $top]
}

proc clock_trim_partition_pins {tolerance max_swaps} {
  set pins [clock_trim_pins]
  if {[llength $pins] != 8} {
    utl::error FLW 590 "Clock trim found [llength $pins] partition clock pins, not 8."
  }
  # Pins below each trunk buffer.
  set below [dict create]
  foreach pin $pins {
    foreach inst [clock_trim_chain $pin] {
      dict lappend below [$inst getName] $pin
    }
  }
  clock_trim_report "before the trim" $pins
  # The view's max_clock_tree_path on core_clk at SS, as the tree stage reads it.
  set latency [balance_partition_latency]
  set path [expr {$::env(ECO_CLOCK_TRIM_DERATE) * $latency}]
  lassign [clock_trim_objective $pins $path] objective arrivals top_latest
  # The reference: the pin arrival at which a partition's latest register meets the top's, held
  # within the pins' own spread.
  set reference [expr {min(max($top_latest - $path, [tcl::mathfunc::min {*}$arrivals]), [tcl::mathfunc::max {*}$arrivals])}]
  puts [format "Clock trim: top registers by %.1f ps, partition clock tree path %.1f ps, reference %.1f ps, earliest pin to latest register %.1f ps at SS" \
    $top_latest $latency $reference $objective]
  set ::clock_trim_swaps [dict create]
  set swaps 0
  while {$swaps < $max_swaps} {
    lassign [clock_trim_objective $pins $path] objective arrivals
    if {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] <= $tolerance} {
      break
    }
    set late {}
    foreach pin $pins arrival $arrivals {
      if {$arrival > $reference} {
        lappend late $pin
      }
    }
    set best ""
    set best_objective $objective
    dict for {name fed} $below {
      set fed_late 0
      foreach pin $fed {
        if {$pin in $late} {
          incr fed_late
        }
      }
      if {$fed_late == [llength $fed]} {
        set step 1
      } elseif {$fed_late == 0} {
        set step -1
      } else {
        continue
      }
      set inst [[ord::get_db_block] findInst $name]
      set master [[$inst getMaster] getName]
      set other [clock_trim_flavor $master $step]
      if {$other eq ""} {
        continue
      }
      replace_cell $name $other
      lassign [clock_trim_objective $pins $path] trial
      replace_cell $name $master
      if {$trial < $best_objective - 0.1} {
        set best [list $name $master $other]
        set best_objective $trial
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best name master other
    replace_cell $name $other
    dict set ::clock_trim_swaps $name $other
    incr swaps
    puts [format "Clock trim: %s %s to %s, earliest pin to latest register %.1f to %.1f ps" $name $master $other \
      $objective $best_objective]
  }
  clock_trim_report "after $swaps swaps" $pins
  lassign [clock_trim_objective $pins $path] objective arrivals top_latest
  puts [format "Clock trim: top registers by %.1f ps, earliest pin to latest register %.1f ps after the trim" $top_latest $objective]
  return $swaps
}

if {[info exists ::clock_trim_procedures_only]} {
  return
}

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route_base.odb
set ::clock_tree_built 1
read_sdc $::env(SIU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_2_route_base.spef
# As in eco_vt.tcl, the global router's incremental mode is opened before any swap; this session
# writes only its list.
global_route -start_incremental
set channel [open $::env(RESULTS_DIR)/5_2_eco_vt_swaps.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} {
    replace_cell {*}$line
  }
}
close $channel
clock_trim_partition_pins $::env(ECO_CLOCK_TRIM_TOLERANCE) $::env(ECO_CLOCK_TRIM_SWAPS)
set channel [open $::env(RESULTS_DIR)/5_2_eco_clock_trim.txt w]
dict for {name master} $::clock_trim_swaps {
  puts $channel "$name $master"
}
close $channel
puts "Clock trim swaps: [dict size $::clock_trim_swaps], listed in 5_2_eco_clock_trim.txt"
