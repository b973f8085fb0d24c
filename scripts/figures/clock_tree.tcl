if {![info exists ::figures::loaded]} {
  source [file join [file dirname [info script]] load_design.tcl]
}

set mode $::figures::mode
set corner $::figures::corner
set folder [::figures::env FIGURES_REPORT_DIR .]
::figures::open_report $folder/clocks_${mode}_$corner.txt \
  "Clock arrivals of $::figures::design ($::figures::view), $mode mode, $corner corner"
foreach input $::figures::inputs {
  ::figures::line $input
}
::figures::line "latency  late arrival of the clock's rising edge at the sink, OCV derate included"
if {$::figures::view ne "flat"} {
  ::figures::line "scope  this level only, from its own clock pins; within the whole hierarchy these limits are necessary, not sufficient"
}

# SINKS
# Register clock pins, clock gate inputs and SRAM clock pins, and at the top the partitions'
# clock pins, which are the top tree's own leaves.
# A partition's view and the SRAMs have timing checks, so their clock pins come back among the
# registers. They are moved to their own groups, since an SRAM runs at its scheduled offset and
# not at the registers' arrival.
# Registers that the skew schedule clocks at an offset of their own (FIGURES_SCHEDULED, patterns
# of instance names) form the group 'scheduled': they count for insertion, not for skew.
set sinks {}
set sram_names [lmap cell $::figures::srams {get_full_name $cell}]
set scheduled [::figures::env FIGURES_SCHEDULED ""]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] in $sram_names ||
      ($::figures::view eq "siu_top" && [get_property $cell ref_name] eq "siu_member")} {
    continue
  }
  set group registers
  foreach pattern $scheduled {
    if {[string match $pattern [get_full_name $cell]]} {
      set group scheduled
      break
    }
  }
  lappend sinks $pin $group
}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  lappend sinks [get_pins [get_full_name $cell]/CLK] clock_gates
}
foreach cell $::figures::srams {
  lappend sinks [get_pins [get_full_name $cell]/clk] srams
}
# The receive clocks are stopped in shift.
if {$::figures::view eq "siu_top"} {
  foreach cell [get_cells -quiet -filter "ref_name == siu_member"] {
    foreach name [expr {$mode eq "func" ? {core_clk rx_clk} : {core_clk}}] {
      lappend sinks [get_pins [get_full_name $cell]/$name] partitions
    }
  }
}

# ARRIVALS
# The clock and its edge are read from each clock path's tag, which has the form
# 'index scene ^max CLOCK ^ (clock prop)'. Only paths from the clock's rising edge count.
sta::worst_slack_cmd max
set edge_time [dict create]
foreach clock [all_clocks] {
  dict set edge_time [get_name $clock] [$clock time rise]
}

proc ::figures::latest_arrivals {pin edge_time} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
    set latency [expr {[$path arrival] - [dict get $edge_time $clock]}]
    if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
      dict set found $clock $latency
    }
  }
  $paths finish
  return $found
}

# A sink reached by the clock's falling edge alone is a sign of a disabled arc on the way, such as
# the rising arc of a clock gate that case analysis has switched off.
proc ::figures::falling_only {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator fall max]
  set found 0
  while {[$paths has_next]} {
    if {[regexp {\(clock (?:prop|ideal)\)} [[$paths next] tag]]} {
      set found 1
    }
  }
  $paths finish
  return $found
}

set latency [dict create]
set unclocked {}
foreach {pin group} $sinks {
  set arrivals [::figures::latest_arrivals $pin $edge_time]
  if {[dict size $arrivals] == 0} {
    lappend unclocked [get_full_name $pin] [expr {[::figures::falling_only $pin] ? "falling_edge_only" : "no_clock"}]
  }
  dict for {clock seconds} $arrivals {
    dict update latency $clock groups {
      dict lappend groups $group [list [get_full_name $pin] [expr {$seconds * 1e12}]]
    }
  }
}

proc ::figures::spread {entries} {
  set values [lmap entry $entries { lindex $entry 1 }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $high $mean]
}

# LATENCY BY GROUP
::figures::section LATENCY {clock group sinks_count min_ps max_ps mean_ps}
dict for {clock groups} $latency {
  foreach group {registers scheduled clock_gates srams partitions} {
    if {![dict exists $groups $group]} continue
    set entries [dict get $groups $group]
    lassign [::figures::spread $entries] low high mean
    ::figures::row $clock $group [llength $entries] [format %.1f $low] [format %.1f $high] [format %.1f $mean]
  }
}

# SKEW AND INSERTION
# The SRAMs are scheduled early and are judged by their offsets instead. Partition pins at the
# top are leaves of the top's tree only, so they count for insertion alone.
set figures [dict create]
dict for {clock groups} $latency {
  set every {}
  dict for {group entries} $groups {
    lappend every {*}$entries
  }
  dict set figures $clock insertion [lindex [::figures::spread $every] 1]
  set balanced {}
  foreach group {registers clock_gates} {
    if {[dict exists $groups $group]} {
      lappend balanced {*}[dict get $groups $group]
    }
  }
  if {[dict exists $groups registers]} {
    lassign [::figures::spread $balanced] low high
    lassign [::figures::spread [dict get $groups registers]] register_low register_high register_mean
    dict set figures $clock skew [expr {$high - $low}]
    dict set figures $clock register_skew [expr {$register_high - $register_low}]
    dict set figures $clock mean $register_mean
  }
}
::figures::section SKEW {clock skew_ps register_skew_ps insertion_ps register_mean_ps}
dict for {clock values} $figures {
  if {![dict exists $values skew]} continue
  ::figures::row $clock {*}[lmap key {skew register_skew insertion mean} { format %.1f [dict get $values $key] }]
}

# SRAM OFFSETS
# Offset is the register mean less the SRAM's latency, so an early SRAM clock is positive.
# Without a schedule the target is the SRAMs' own mean offset.
set target_setting [::figures::env FIGURES_SRAM_TARGET_[string toupper $corner]]
set sram_offsets [dict create]
dict for {clock groups} $latency {
  if {![dict exists $groups srams] || ![dict exists $figures $clock mean]} continue
  set mean [dict get $figures $clock mean]
  dict set sram_offsets $clock [lmap entry [dict get $groups srams] {
    list [lindex $entry 0] [lindex $entry 1] [expr {$mean - [lindex $entry 1]}]
  }]
}
if {[dict size $sram_offsets] > 0} {
  ::figures::section SRAM_OFFSETS {clock sram latency_ps offset_ps}
  dict for {clock entries} $sram_offsets {
    foreach entry $entries {
      lassign $entry name late offset
      ::figures::row $clock $name [format %.1f $late] [format %.1f $offset]
    }
  }
  if {$target_setting eq ""} {
    ::figures::line ""
    ::figures::line "target  no skew schedule was given, so each SRAM is held to the mean offset of the SRAMs"
  }
}

# CHECKS
::figures::section CHECKS {verdict name value op limit unit}
::figures::annotation_checks
::figures::check unclocked_sinks [expr {[llength $unclocked] / 2}] == 0 count
dict for {clock values} $figures {
  set family [expr {[string match rx_clk* $clock] ? "rx" : "core"}]
  ::figures::check ${clock}_insertion [dict get $values insertion] <= [::figures::limit ${family}_insertion_ps] ps
  # A gate's input comes ahead of its registers by its own delay, so gates are judged as offsets
  # in the skew schedule, and the limit applies to the registers alone.
  if {[dict exists $values register_skew]} {
    ::figures::check ${clock}_skew [dict get $values register_skew] <= [::figures::limit ${family}_skew_ps] ps
  }
}
dict for {clock entries} $sram_offsets {
  set offsets [lmap entry $entries { lindex $entry 2 }]
  set target [expr {$target_setting ne "" ? $target_setting : [tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  set deviation [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset - $target)} }]]
  # The early SRAM clock is specified at FF only. At SS the plan expects 85 to 90 ps.
  if {$corner eq "fast"} {
    ::figures::check ${clock}_sram_early [tcl::mathfunc::min {*}$offsets] >= [::figures::limit sram_early_ps] ps
  }
  ::figures::check ${clock}_sram_target $deviation <= [::figures::limit sram_target_ps] ps
}
if {[llength $unclocked] > 0} {
  set reasons [dict create]
  foreach {name reason} $unclocked {
    dict incr reasons $reason
  }
  ::figures::section UNCLOCKED_REASONS {reason sinks_count}
  dict for {reason count} $reasons {
    ::figures::row $reason $count
  }
  ::figures::section UNCLOCKED {sink reason}
  foreach {name reason} [lrange $unclocked 0 39] {
    ::figures::row $name $reason
  }
}
::figures::close_report
puts "clocks $mode $corner: [dict size $figures] clocks, [expr {[llength $sinks] / 2}] sinks, $::figures::misses missed"
