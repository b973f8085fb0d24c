# PARTITION CLOCK PIN TRIM
# The tree stage balances the trunk to the partitions' core_clk pins on placement estimates; on the
# extracted routed layout the pins' late arrivals at SS spread wider, and that spread adds to the
# register skew across the levels. clock_trim_partition_pins evens them by threshold-voltage swaps
# of the trunk's own buffers (L, R and SL share one footprint and pin layout, so no cell moves and
# no wire changes): one swap at a time, a step faster on a buffer that feeds only pins above the
# middle of the spread, or a step slower on one that feeds only pins below it, whichever leaves the
# least spread, until the spread is within ECO_CLOCK_TRIM_TOLERANCE (ps) or no swap narrows it, at
# most ECO_CLOCK_TRIM_SWAPS swaps. Every swap is timed on the loaded parasitics; the arrivals are
# read at the slow corner.
#
# As a session of the top's ECO it reads the extracted routed layout with the swaps of eco_vt.tcl
# and lists its own swaps in 5_2_eco_clock_trim.txt, which eco_vt_apply.py makes on the routed
# database with the others. With ::clock_trim_procedures_only set it defines the procedures only.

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
  set ::clock_trim_swaps [dict create]
  set swaps 0
  while {$swaps < $max_swaps} {
    lassign [clock_trim_spread $pins] spread arrivals
    if {$spread <= $tolerance} {
      break
    }
    set middle [expr {([tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$arrivals]) / 2.0}]
    set late {}
    set early {}
    foreach pin $pins arrival $arrivals {
      if {$arrival > $middle} {
        lappend late $pin
      } else {
        lappend early $pin
      }
    }
    set best ""
    set best_spread $spread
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
      lassign [clock_trim_spread $pins] trial
      replace_cell $name $master
      if {$trial < $best_spread - 0.1} {
        set best [list $name $master $other]
        set best_spread $trial
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best name master other
    replace_cell $name $other
    dict set ::clock_trim_swaps $name $other
    incr swaps
    puts [format "Clock trim: %s %s to %s, spread %.1f to %.1f ps" $name $master $other $spread $best_spread]
  }
  clock_trim_report "after $swaps swaps" $pins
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
