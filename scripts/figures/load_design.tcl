source [file join [file dirname [info script]] figures_util.tcl]

set ::figures::view [::figures::env FIGURES_VIEW flat]
set ::figures::mode [::figures::env FIGURES_MODE func]
set ::figures::corner [::figures::env FIGURES_CORNER slow]
set ::figures::parasitics [::figures::env FIGURES_PARASITICS spef]
set ::figures::inputs {}
set platform [file join [::figures::env FLOW_HOME /opt/orfs/flow] platforms asap7]

if {$::figures::view ni {flat siu_member siu_top}} {
  error "FIGURES_VIEW must be flat, siu_member or siu_top, not '$::figures::view'"
}
if {$::figures::mode ni {func shift}} {
  error "FIGURES_MODE must be func or shift, not '$::figures::mode'"
}
if {![dict exists {slow SS fast FF} $::figures::corner]} {
  error "FIGURES_CORNER must be slow or fast, not '$::figures::corner'"
}
if {$::figures::parasitics ni {spef estimate none}} {
  error "FIGURES_PARASITICS must be spef, estimate or none, not '$::figures::parasitics'"
}

# LIBRARIES
# One corner a session, so that every arc is timed with that corner's Liberty only.
set stem [dict get {slow SS fast FF} $::figures::corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {part date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_${stem}_nldm_${date}$suffix
  }
}
# The SRAM has one view, which the SDC derates by 10% each way.
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
if {$::figures::view eq "siu_top"} {
  set member_views $::figures::root/build/flow/siu_member/results/asap7/siu_member/base
  lappend libraries [::figures::env FIGURES_MEMBER_LIB $member_views/siu_member_$::figures::corner.lib]
}
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
foreach library $libraries {
  read_liberty [::figures::need_file $library "Liberty"]
}
lappend ::figures::inputs "liberty  $stem of LVT, RVT and SLVT, fakeram_256x128 (one view)"

# DESIGN
# The flat view is linked in sta, which keeps the partitions as hierarchical instances, so that
# each can take its own SPEF. A level's database is read in openroad.
if {$::figures::view eq "flat"} {
  if {[info commands ord::get_db] ne ""} {
    error "the flat view runs in sta, not openroad"
  }
  set top_netlist [::figures::need_file [::figures::env FIGURES_TOP_NETLIST] "the top's netlist"]
  set member_netlist [::figures::need_file [::figures::env FIGURES_MEMBER_NETLIST] "the partition's netlist"]
  read_verilog $top_netlist
  read_verilog $member_netlist
  link_design siu_top
  lappend ::figures::inputs "netlist  [::figures::relative $top_netlist]"
  lappend ::figures::inputs "netlist  [::figures::relative $member_netlist], for u_member0 to u_member7"
  set ::figures::design siu_top
} else {
  set odb [::figures::need_file [::figures::env FIGURES_ODB] "the $::figures::view database"]
  read_db $odb
  set ::figures::design [[ord::get_db_block] getName]
  if {$::figures::design ne $::figures::view} {
    error "[::figures::relative $odb] holds $::figures::design, not $::figures::view"
  }
  lappend ::figures::inputs "database  [::figures::relative $odb]"
}

# HIERARCHY
# Each partition must be linked as its netlist, not left as a macro or a missing instance, and
# the SRAMs must all be there, or the figures would cover part of the design only.
set ::figures::members {}
if {$::figures::view eq "flat"} {
  for {set member 0} {$member < 8} {incr member} {
    set cell [get_cells -quiet u_member$member]
    if {[llength $cell] == 0} {
      error "u_member$member is missing from the top's netlist"
    }
    if {![get_property $cell is_hierarchical]} {
      error "u_member$member is a [get_property $cell ref_name] leaf, not the partition's netlist"
    }
    set children [llength [get_cells -quiet u_member$member/*]]
    if {$children < 1000} {
      error "u_member$member holds only $children cells"
    }
    lappend ::figures::members u_member$member
  }
}
set ::figures::srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128"]
set expected [dict get {flat 24 siu_top 24 siu_member 0} $::figures::view]
if {[llength $::figures::srams] != $expected} {
  error "found [llength $::figures::srams] fakeram_256x128 instances, expected $expected"
}

# PARASITICS
switch $::figures::parasitics {
  spef {
    if {$::figures::view eq "flat"} {
      set top_spef [::figures::need_file [::figures::env FIGURES_TOP_SPEF] "the top's SPEF"]
      set member_spef [::figures::need_file [::figures::env FIGURES_MEMBER_SPEF] "the partition's SPEF"]
      read_spef $top_spef
      foreach member $::figures::members {
        read_spef -path $member $member_spef
      }
      lappend ::figures::inputs "parasitics  [::figures::relative $top_spef], and [::figures::relative $member_spef] once per partition"
      if {[::figures::env FIGURES_SPEF_KIND] ne ""} {
        lappend ::figures::inputs "parasitics  [::figures::env FIGURES_SPEF_KIND]"
      }
    } else {
      set spef [::figures::need_file [::figures::env FIGURES_SPEF] "the $::figures::view SPEF"]
      read_spef $spef
      lappend ::figures::inputs "parasitics  [::figures::relative $spef]"
    }
  }
  estimate {
    if {$::figures::view eq "flat"} {
      error "a flat view has no placement to estimate from; estimate each level's SPEF first"
    }
    # Clock wires as the tree was planned, on M5.
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    lappend ::figures::inputs "parasitics  ESTIMATED from placement, not extracted"
  }
  none {
    lappend ::figures::inputs "parasitics  MISSING: no SPEF was read and wires carry no RC (--no-spef)"
  }
}

# ANNOTATION
# A driver with loads and no parasitics would be timed as if its wire were ideal. Unloaded
# drivers (spare SRAM outputs, unused inputs) are left out of the count.
set ::figures::annotation [dict create]
if {$::figures::parasitics ne "none"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set partial 0
  regexp {Found (\d+) partially unannotated drivers} $text -> partial
  set loaded 0
  set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $text] 1]
  foreach name [split $listing "\n"] {
    set name [string trim $name]
    if {$name eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin in {"" NULL}} {
      error "cannot find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || $net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
      incr loaded
    }
  }
  dict set ::figures::annotation unannotated_loaded_drivers $loaded
  dict set ::figures::annotation partially_annotated_drivers $partial
  lappend ::figures::inputs "annotation  $loaded drivers with loads unannotated, $partial partially annotated"
}

proc ::figures::annotation_checks {} {
  dict for {name value} $::figures::annotation {
    ::figures::check $name $value == 0 count
  }
}

# CONSTRAINTS
# The mode's sign-off SDC is read as sign-off reads it: with its mode, corner and role names set,
# with the tree taken as built, so that the port budgets count from the registers' mean arrival,
# and with every clock propagated.
set sdc $::figures::root/sdc/${::figures::design}_$::figures::mode.sdc
::figures::need_file $sdc "the $::figures::mode SDC"
foreach {name value} [list SIGNOFF_MODE $::figures::mode SIGNOFF_CORNER $stem SIGNOFF_ROLE $::figures::corner] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
set here [pwd]
cd $::figures::root
uplevel #0 [list source $sdc]
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
# PARTITION CROSSINGS
# The top's SDC sees each partition through its view and bounds only the core-to-receive
# direction. Inside a partition, receive-to-core paths (FIFO pointers and words, reset
# synchronizers) carry the partition SDC's own bound of one core period and no hold check, and
# the flat view needs the same, or it times them as paths between related clocks.
if {$::figures::view eq "flat" && $::figures::mode eq "func" && [::figures::env FIGURES_PARTITION_CROSSINGS 1]} {
  set core_period [get_property [get_clocks core_clk] period]
  foreach clock [get_clocks -quiet rx_clk*] {
    set_max_delay $core_period -ignore_clock_latency -from $clock -to [get_clocks core_clk]
    set_false_path -hold -from $clock -to [get_clocks core_clk]
  }
}
# In shift the partition's SDC cuts the paths into its write-pointer synchronizer's first stage,
# whose scan flops scan_en holds on SI (Plinth-SIU partition constraints, shift mode), and the flat
# view of every partition copy needs the same.
if {$::figures::view eq "flat" && $::figures::mode eq "shift" && [::figures::env FIGURES_PARTITION_CROSSINGS 1]} {
  set synchronizer_pins [get_pins -quiet {u_member*/u_rx_fifo/u_write_sync/stage1*/D}]
  if {[llength $synchronizer_pins] == 0} {
    error "no pins match u_member*/u_rx_fifo/u_write_sync/stage1*/D in the flat view"
  }
  set_false_path -to $synchronizer_pins
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
lappend ::figures::inputs "constraints  [::figures::relative $sdc], clocks propagated, on-chip variation"
if {[info exists core_period]} {
  lappend ::figures::inputs "constraints  and the partitions' receive-to-core bound ([format %.1f $core_period] ps, no hold), as in the partition's SDC"
}
if {[info exists synchronizer_pins]} {
  lappend ::figures::inputs "constraints  and the partitions' shift-mode cut into [llength $synchronizer_pins] write-pointer synchronizer D pins, as in the partition's shift SDC"
}

set ::figures::loaded 1
