source [file join [file dirname [info script]] figures_util.tcl]

set level [::figures::env FIGURES_VIEW]
set mode [::figures::env FIGURES_MODE func]
set corner [::figures::env FIGURES_CORNER slow]
if {$level ni {siu_member siu_top}} {
  error "FIGURES_VIEW must be siu_member or siu_top, not '$level'"
}
if {$mode ni {func shift}} {
  error "FIGURES_MODE must be func or shift, not '$mode'"
}
if {![dict exists {slow SS fast FF} $corner]} {
  error "FIGURES_CORNER must be slow or fast, not '$corner'"
}
set stem [dict get {slow SS fast FF} $corner]
set folder [::figures::env FIGURES_REPORT_DIR .]

# LIBRARIES
set platform [file join [::figures::env FLOW_HOME /opt/orfs/flow] platforms asap7]
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {part date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_${stem}_nldm_${date}$suffix
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
if {$level eq "siu_top"} {
  lappend libraries [::figures::env FIGURES_MEMBER_LIB]
}
suppress_message STA 1212
foreach library $libraries {
  read_liberty [::figures::need_file $library "Liberty"]
}

# LAYOUT
set odb [::figures::need_file [::figures::env FIGURES_ODB] "the $level database"]
set spef [::figures::need_file [::figures::env FIGURES_SPEF] "the $level SPEF"]
read_db $odb
if {[[ord::get_db_block] getName] ne $level} {
  error "[::figures::relative $odb] holds [[ord::get_db_block] getName], not $level"
}
read_spef $spef

# CONSTRAINTS
# The SDC is read before the tree is taken as built, so that every port delay names its clock
# alone and no reference pin, and each can be moved to an outside clock below.
set sdc $::figures::root/sdc/${level}_$mode.sdc
::figures::need_file $sdc "the $mode SDC"
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $stem SIGNOFF_ROLE $corner] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 0
set here [pwd]
cd $::figures::root
uplevel #0 [list source $sdc]
cd $here
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

set constant_ports {}
foreach port [all_inputs] {
  if {[sta::pin_case_logic_value [sta::find_pin [get_full_name $port]]] in {0 1}} {
    lappend constant_ports [get_full_name $port]
  }
}

source [file join [file dirname [info script]] port_budget_gates.tcl]

# CONSTRAINTS AS WRITTEN
# write_sdc lists every port delay and exception one port at a time. Its file is read back in a
# child interpreter that only records the commands, with each object as KIND:NAME.
set written $folder/ports_${level}_${mode}_$corner.sdc
write_sdc -no_timestamp $written
set reader [interp create -safe]
$reader eval {
  set recorded {}
  foreach kind {ports clocks pins cells nets lib_cells lib_pins} {
    proc get_$kind {args} [format {
      return [lmap name [lindex $args end] { string cat %s: $name }]
    } $kind]
  }
  proc unknown {args} {
    lappend ::recorded $args
    return ""
  }
}
set handle [open $written]
$reader eval [read $handle]
close $handle
set recorded [$reader eval { set recorded }]
interp delete $reader

proc ::figures::flatten {word} {
  if {[llength $word] == 1 && [lindex $word 0] eq $word} {
    return [list $word]
  }
  return [concat {*}[lmap part $word { ::figures::flatten $part }]]
}

# The objects of one kind among the words, or of a word that holds objects only
proc ::figures::objects {words kind} {
  set found {}
  foreach word $words {
    foreach token [::figures::flatten $word] {
      if {[regexp "^${kind}:(.+)\$" $token -> name]} {
        lappend found $name
      }
    }
  }
  return $found
}

proc ::figures::is_objects {word} {
  set tokens [::figures::flatten $word]
  if {[llength $tokens] == 0} {
    return 0
  }
  foreach token $tokens {
    if {![regexp {^(ports|clocks|pins|cells|nets|lib_cells|lib_pins):} $token]} {
      return 0
    }
  }
  return 1
}

proc ::figures::option_value {words option} {
  set at [lsearch -exact $words $option]
  return [expr {$at < 0 ? "" : [lindex $words [expr {$at + 1}]]}]
}

set budgets [dict create]
set cut_ports [dict create]
set bound_ports [dict create]
set clock_exceptions {}
set waveforms [dict create]
foreach words $recorded {
  set command [lindex $words 0]
  switch $command {
    set_input_delay - set_output_delay {
      set clock [::figures::objects [list [::figures::option_value $words -clock]] clocks]
      if {[llength $clock] != 1} {
        error "$command without one clock: $words"
      }
      if {[lsearch -exact $words -reference_pin] >= 0} {
        error "$command with a reference pin, which the outside clocks cannot take: $words"
      }
      set value ""
      set flags {}
      for {set at 1} {$at < [llength $words] - 1} {incr at} {
        set word [lindex $words $at]
        if {$word eq "-clock"} {
          incr at
        } elseif {$word in {-clock_fall -source_latency_included -network_latency_included}} {
          lappend flags $word
        } elseif {[string is double -strict $word]} {
          set value $word
        }
      }
      if {$value eq ""} {
        error "$command without a value: $words"
      }
      set sides [expr {"-min" in $words ? "min" : ("-max" in $words ? "max" : "min max")}]
      set edges [expr {"-rise" in $words ? "rise" : ("-fall" in $words ? "fall" : "rise fall")}]
      foreach port [::figures::objects [list [lindex $words end]] ports] {
        foreach side $sides {
          foreach edge $edges {
            dict set budgets $port [list $command $clock $flags] $side $edge $value
          }
        }
      }
    }
    set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
      set scope [expr {"-hold" in $words ? "hold" : ("-setup" in $words ? "setup" : "both")}]
      foreach option {-from -to} {
        foreach port [::figures::objects [list [::figures::option_value $words $option]] ports] {
          if {$command eq "set_false_path"} {
            dict lappend cut_ports $port $scope
          } else {
            dict set bound_ports $port 1
          }
        }
      }
      if {[llength [::figures::objects [lrange $words 1 end] clocks]]} {
        lappend clock_exceptions $words
      }
    }
    set_clock_uncertainty {
      # write_sdc names the clock bare here.
      set clocks [lindex $words end]
      if {![::figures::is_objects $clocks]} {
        lset words end [lmap name $clocks { string cat clocks: $name }]
      }
      lappend clock_exceptions $words
    }
    create_clock {
      dict set waveforms [::figures::option_value $words -name] \
        [list [::figures::option_value $words -period] [::figures::option_value $words -waveform]]
    }
  }
}
if {[dict size $budgets] == 0} {
  error "the $mode SDC as written holds no port delay"
}

# OUTSIDE CLOCKS
# The PHYs and the host fabric balance their own trees to these arrivals at SS. At FF each is
# scaled by this level's own FF/SS ratio of mean register arrival for that clock. Scan ports
# take the core figure, since scan_clk replaces core_clk at the root mux in shift.
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set outside_ss [dict create core_clk 595 rx_clk 350 scan_clk 595]
foreach setting [split [string trim [::figures::env PORTS_OUTSIDE]] " ,"] {
  if {$setting eq ""} continue
  if {![regexp {^(\w+)=(-?[0-9.]+)$} $setting -> name value] || ![dict exists $outside_ss $name]} {
    error "PORTS_OUTSIDE: cannot use '$setting'; names are [dict keys $outside_ss]"
  }
  dict set outside_ss $name $value
}
set ss_means [dict create]
foreach setting [split [string trim [::figures::env PORTS_SS_MEANS]] " ,"] {
  if {![regexp {^(\w+)=([0-9.]+)$} $setting -> name value]} {
    error "PORTS_SS_MEANS: cannot use '$setting'"
  }
  dict set ss_means $name $value
}

set means [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  if {$mean > 0} {
    dict set means $name $mean
  }
}
set reference [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]
if {![dict exists $means $reference]} {
  error "$reference reaches no register of $level, so no mean arrival can be taken"
}

set outside_clocks [dict create]
foreach clock [lsort -unique [lmap {key value} [join [dict values $budgets]] { lindex $key 1 }]] {
  set figure [regsub {\d+$} $clock {}]
  if {![dict exists $outside_ss $figure]} {
    error "no outside arrival is known for $clock"
  }
  set ratio_clock [expr {[dict exists $means $clock] ? $clock : $reference}]
  if {$corner eq "slow"} {
    set latency [dict get $outside_ss $figure]
    set basis "[dict get $outside_ss $figure] ps at SS"
  } else {
    if {![dict exists $ss_means $ratio_clock]} {
      error "the SS mean arrival of $ratio_clock is missing, so the FF outside arrival of $clock cannot be scaled"
    }
    set ratio [expr {[dict get $means $ratio_clock] / [dict get $ss_means $ratio_clock]}]
    set latency [expr {[dict get $outside_ss $figure] * $ratio}]
    set basis [format "%s ps at SS x %.4f (%s mean %.1f / %.1f ps)" [dict get $outside_ss $figure] $ratio \
      $ratio_clock [dict get $means $ratio_clock] [dict get $ss_means $ratio_clock]]
  }
  lassign [dict get $waveforms $clock] period waveform
  if {$waveform eq ""} {
    set waveform [list 0 [expr {$period / 2.0}]]
  }
  create_clock -name ${clock}_outside -period $period -waveform $waveform
  set_clock_latency -source $latency [get_clocks ${clock}_outside]
  dict set outside_clocks $clock [list $latency $basis $ratio_clock]
}

# PORT DELAYS
# Each delay is moved, with its value, edge and side, from the level's clock to its outside
# clock. The clock's uncertainty and every exception that names it are given again with the
# outside clock beside it, so that a crossing keeps its bound.
dict for {port entries} $budgets {
  set object [get_ports $port]
  dict for {key sides} $entries {
    lassign $key command clock flags
    [string map {set_ unset_} $command] -clock [get_clocks $clock] {*}[lsearch -all -inline $flags -clock_fall] $object
  }
  dict for {key sides} $entries {
    lassign $key command clock flags
    dict for {side edges} $sides {
      dict for {edge value} $edges {
        $command $value -clock [get_clocks ${clock}_outside] -$side -$edge {*}$flags -add_delay $object
      }
    }
  }
}

# The words again as objects, each clock that has an outside copy joined by that copy
proc ::figures::rebuild {words} {
  global outside_clocks
  set rebuilt {}
  foreach word $words {
    if {![::figures::is_objects $word]} {
      lappend rebuilt $word
      continue
    }
    set objects {}
    foreach token [::figures::flatten $word] {
      regexp {^([a-z_]+):(.+)$} $token -> kind name
      lappend objects {*}[get_$kind $name]
      if {$kind eq "clocks" && [dict exists $outside_clocks $name]} {
        lappend objects {*}[get_clocks ${name}_outside]
      }
    }
    lappend rebuilt $objects
  }
  return $rebuilt
}

set copied 0
foreach words $clock_exceptions {
  set outside 0
  foreach clock [::figures::objects [lrange $words 1 end] clocks] {
    if {[dict exists $outside_clocks $clock]} {
      set outside 1
    }
  }
  if {$outside} {
    {*}[::figures::rebuild $words]
    incr copied
  }
}

# SLACK AT THE PORTS
proc ::figures::interface {name} {
  switch -glob $name {
    core_clk - scan_clk - rx_clk* { return clock }
    core_rst_n - rx_rst_n* { return reset }
    rx_* { return rx }
    tx_* { return tx }
    host_* { return host }
    cfg_* { return cfg }
    egr_* { return egress }
    ing_* { return ingress }
    scan_en - scan_mode { return test }
    scan_in* - scan_out* { return scan }
    default { return other }
  }
}

proc ::figures::slack {port side} {
  set value [get_property $port slack_$side]
  if {$value eq "" || abs($value) > 1e20} {
    return ""
  }
  return $value
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set listing [open $folder/port_slack_${level}_${mode}_$corner.txt w]
puts $listing "port direction interface class setup_ps hold_ps"
set groups [dict create]
set untimed {}
set spare {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  if {$name in $clock_ports} {
    set class clock
  } elseif {[::figures::port_connections $name] == 0} {
    set class unconnected
  } elseif {$name in $constant_ports} {
    set class constant
  } elseif {[dict exists $budgets $name] && [dict exists $cut_ports $name] && "both" in [dict get $cut_ports $name]} {
    set class cut
  } elseif {[dict exists $budgets $name]} {
    set class budget
  } elseif {[dict exists $bound_ports $name]} {
    set class bound
  } else {
    set class none
  }
  set setup [::figures::slack $port max]
  set hold [::figures::slack $port min]
  if {$class in {budget none} && [sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}} {
    set class constant
  }
  # At the top in shift, the view times chain 3 of each partition against its rx_clk pin, which
  # shift holds at 0. The partition's own shift check times those chains from its scan_in[3].
  if {$class eq "budget" && $setup eq "" && $hold eq "" && $level eq "siu_top" && $mode eq "shift"
      && [regexp {^scan_(in|out)\[(\d+)\]$} $name -> side bit] && $bit >= 2 && ($bit - 2) % 4 == 3} {
    set class partition
  }
  if {$class eq "budget" && $setup eq "" && $hold eq ""} {
    set class untimed
    lappend untimed $name
  }
  if {$class eq "bound" && $setup eq ""} {
    set class untimed
    lappend untimed $name
  }
  puts $listing [format "%s %s %s %s %s %s" $name $direction [::figures::interface $name] $class \
    [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
  if {$class eq "unconnected"} {
    lappend spare $name
  }
  if {$class in {clock constant unconnected}} continue
  set key [list [::figures::interface $name] [expr {$direction eq "input" ? "in" : "out"}]]
  dict lappend groups $key [list $name $class $setup $hold]
}
close $listing

# REPORT
::figures::open_report $folder/ports_${level}_${mode}_$corner.txt \
  "Port budgets of $level alone, $mode mode, $corner corner, against outside clocks"
::figures::line "database  [::figures::relative $odb]"
::figures::line "parasitics  [::figures::relative $spef]"
::figures::line "constraints  [::figures::relative $sdc], port delays moved to outside clocks, $copied uncertainties and exceptions copied to them"
if {[llength $spare]} {
  ::figures::line "unconnected  [join $spare {, }], left out"
}

::figures::section MEANS {clock mean_ps}
dict for {clock mean} $means {
  ::figures::row $clock [format %.1f [expr {$mean}]]
}

::figures::section OUTSIDE {clock outside latency_ps basis}
dict for {clock entry} $outside_clocks {
  lassign $entry latency basis
  ::figures::row $clock ${clock}_outside [format %.1f $latency] [string map {" " _} $basis]
}

::figures::section INTERFACES {interface direction ports_count timed_count cut_count bound_count partition_count unbudgeted_count setup_slack hold_slack setup_port hold_port}
set worst [dict create]
foreach key [lsort [dict keys $groups]] {
  set counts [dict create budget 0 cut 0 bound 0 partition 0 none 0 untimed 0]
  set best [dict create max {} min {}]
  foreach entry [dict get $groups $key] {
    lassign $entry name class setup hold
    dict incr counts $class
    foreach side {max min} value [list $setup $hold] {
      if {$value eq "" || $class ni {budget bound}} continue
      set current [dict get $best $side]
      if {$current eq "" || $value < [lindex $current 0]} {
        dict set best $side [list $value $name]
      }
    }
  }
  set cells {}
  foreach side {max min} {
    set current [dict get $best $side]
    lappend cells [expr {$current eq "" ? "none" : [format %.1f [lindex $current 0]]}]
  }
  foreach side {max min} {
    set current [dict get $best $side]
    lappend cells [expr {$current eq "" ? "none" : [lindex $current 1]}]
  }
  ::figures::row {*}$key [llength [dict get $groups $key]] \
    [expr {[dict get $counts budget] + [dict get $counts bound]}] [dict get $counts cut] \
    [dict get $counts bound] [dict get $counts partition] [dict get $counts none] {*}$cells
  dict set worst [join $key _] $best
}

::figures::section CHECKS {verdict name value op limit unit}
::figures::check untimed_ports [llength $untimed] == 0 count
dict for {name best} $worst {
  foreach side {max min} check {setup hold} {
    set current [dict get $best $side]
    if {$current ne ""} {
      ::figures::check ${name}_$check [format %.1f [lindex $current 0]] >= 0 ps
    }
  }
}
::figures::close_report
if {[llength $untimed]} {
  puts "ports with a budget and no timed path: [lrange $untimed 0 9]"
}
puts "ports $level $mode $corner: $::figures::misses missed"
