if {![info exists ::figures::loaded]} {
  source [file join [file dirname [info script]] load_design.tcl]
}

set mode $::figures::mode
set corner $::figures::corner
set folder [::figures::env FIGURES_REPORT_DIR .]
set paths_file $folder/paths_${mode}_$corner.txt
::figures::open_report $folder/timing_${mode}_$corner.txt \
  "Timing of $::figures::design ($::figures::view), $mode mode, $corner corner"
foreach input $::figures::inputs {
  ::figures::line $input
}

# UNTIMED ENDPOINTS
# Every endpoint that check_setup finds without a check is put in a class: the pin's role, why
# it has no check, and for data that arrives unclocked or not at all, the ports or registers
# that its fan-in starts from. The driver holds the classes with their reasons.
proc ::figures::unconstrained_names {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [string trim [sta::redirect_string_end]]
  if {$text eq ""} {
    return {}
  }
  if {![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> count]} {
    error "cannot read the unconstrained endpoint count from: [string range $text 0 200]"
  }
  set names [lmap line [lrange [split $text "\n"] 1 end] { string trim $line }]
  if {[llength $names] != $count} {
    error "check_setup counts $count unconstrained endpoints and lists [llength $names]"
  }
  return $names
}

proc ::figures::arrival_kind {pin} {
  set kind none
  foreach vertex [$pin vertices] {
    foreach side {max min} {
      set path [sta::vertex_worst_arrival_path $vertex $side]
      if {$path eq "NULL"} continue
      if {[lindex [$path tag] 3] ne "unclocked"} {
        return clocked
      }
      set kind unclocked
    }
  }
  return $kind
}

proc ::figures::clock_edges {instance} {
  set edges {}
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      if {$path ne "NULL" && [string match "*(clock*" [$path tag]]} {
        lappend edges $edge
      }
    }
  }
  return [lsort -unique $edges]
}

proc ::figures::pin_role {pin} {
  if {[$pin is_top_level_port]} {
    return output
  }
  set cell [get_property [$pin instance] ref_name]
  set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
  if {[string match fakeram* $cell]} {
    return sram_input
  }
  if {[string match ICG* $cell] && $port in {ENA SE}} {
    return [dict get {ENA gate_enable SE gate_se} $port]
  }
  if {[llength [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"]]} {
    switch $port {
      D { return register_d }
      SI { return register_si }
      SE { return register_se }
      RESETN - SETN { return register_async }
    }
  }
  return other
}

proc ::figures::untimed_state {pin role} {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return constant
  }
  if {$role ne "output"} {
    set edges [::figures::clock_edges [$pin instance]]
    if {$edges eq "fall"} {
      return clock_fall_only
    }
    if {$edges eq ""} {
      return no_clock
    }
  }
  return [dict get {none no_arrival unclocked unclocked_data clocked cut} [::figures::arrival_kind $pin]]
}

# A port is named by its bus, without the member number or bit.
proc ::figures::fanin_sources {pins} {
  set labels {}
  foreach start [get_fanin -to $pins -flat -startpoints_only] {
    if {[$start is_top_level_port]} {
      lappend labels [regsub {\d*(\[\d+\])?$} [get_full_name $start] {}]
    } elseif {[::figures::clock_edges [$start instance]] eq "fall"} {
      lappend labels fall_only_registers
    } else {
      lappend labels registers
    }
  }
  if {$labels eq ""} {
    return nothing
  }
  return [join [lsort -unique $labels] +]
}

proc ::figures::untimed_classes {names} {
  set groups [dict create]
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin in {"" NULL}} {
      error "cannot find the unconstrained endpoint $name"
    }
    set role [::figures::pin_role $pin]
    dict lappend groups $role/[::figures::untimed_state $pin $role] $pin
  }
  set classes [dict create]
  dict for {group pins} $groups {
    if {[lindex [split $group /] 1] in {no_arrival unclocked_data}} {
      append group /from_[::figures::fanin_sources $pins]
    }
    dict set classes $group [llength $pins]
  }
  return $classes
}

set names [::figures::unconstrained_names]
set classes [::figures::untimed_classes $names]
set unconstrained [llength $names]

# SLACK
set endpoints [sta::endpoint_count]
set worst [dict create]
set worst_by_role [dict create]
::figures::section SUMMARY {check wns_ps tns_ps failing_count endpoints_count}
foreach check {setup hold} side {max min} {
  set wns [::figures::ps [sta::worst_slack_cmd $side]]
  set tns [::figures::ps [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  dict set worst $check $wns
  ::figures::row $check $wns $tns $failing $endpoints
}

# FAILING ENDPOINTS BY PIN
# In shift a D pin keeps its check although scan_en selects SI, so the misses are split by the
# pin they end on.
::figures::section FAILING {check role failing_count wns_ps}
foreach check {setup hold} side {max min} {
  set roles [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $end endpoint]
    set role [::figures::pin_role $pin]
    set slack [get_property $end slack]
    dict incr roles $role
    if {![dict exists $worst_by_role $check $role] || $slack < [dict get $worst_by_role $check $role]} {
      dict set worst_by_role $check $role $slack
    }
  }
  if {[dict size $roles] == 0} {
    ::figures::row $check none 0 0.0
  }
  dict for {role count} $roles {
    ::figures::row $check $role $count [format %.1f [dict get $worst_by_role $check $role]]
  }
}

# COVERAGE
::figures::section COVERAGE {figure value_count}
::figures::row endpoints $endpoints
::figures::row unconstrained_as_read $unconstrained
::figures::row unconstrained_endpoints $unconstrained
::figures::section UNTIMED {state class count}
foreach state {as_read timed} breakdown [list $classes $classes] {
  if {[dict size $breakdown] == 0} {
    ::figures::row $state none 0
  }
  foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $breakdown] {
    ::figures::row $state $class $count
  }
}
if {[llength $names] > 0} {
  ::figures::section UNCONSTRAINED {endpoint}
  foreach name [lrange $names 0 19] {
    ::figures::row $name
  }
}

# WORST PATHS
# Ten paths a check, one per endpoint, across every path group. The ends come grouped, so the
# ten worst of each group are sorted together. The full paths go to their own file.
set paths [open $paths_file w]
close $paths
foreach check {setup hold} side {max min} {
  set ranked [lmap end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
    list [get_property $end slack] $end
  }]
  set ends [lmap entry [lrange [lsort -real -index 0 $ranked] 0 9] { lindex $entry 1 }]
  ::figures::section [string toupper $check]_PATHS {slack_ps from_clock to_clock startpoint endpoint}
  foreach end $ends {
    set clocks [lmap side {startpoint_clock endpoint_clock} {
      set clock [get_property $end $side]
      expr {$clock in {"" NULL} ? "none" : [get_name $clock]}
    }]
    ::figures::row [format %.1f [get_property $end slack]] {*}$clocks \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  }
  sta::redirect_file_append_begin $paths_file
  puts "[string toupper $check] ($mode, $corner)"
  sta::report_path_ends $ends
  sta::redirect_file_end
}

# CHECKS
::figures::section CHECKS {verdict name value op limit unit}
::figures::annotation_checks
::figures::check setup_wns [dict get $worst setup] >= [::figures::limit setup_slack_ps] ps
::figures::check hold_wns [dict get $worst hold] >= [::figures::limit hold_slack_ps] ps
# Review finding R6 is judged on shift-mode hold at FF, so that figure is named on its own.
if {$mode eq "shift" && $corner eq "fast"} {
  ::figures::check r6_shift_hold_fast [dict get $worst hold] >= [::figures::limit hold_slack_ps] ps
}
if {$unconstrained > 0} {
  ::figures::line ""
  ::figures::line "coverage  $unconstrained of $endpoints endpoints have no timing check in this mode, so the slack above leaves them out"
}
::figures::close_report

puts "timing $mode $corner: setup [dict get $worst setup] ps, hold [dict get $worst hold] ps, $::figures::misses missed"
