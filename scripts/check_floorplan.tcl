# TARGETS
# Utilization is the placed standard-cell area over the core without macros. A partition is
# sized for 52% after the tree and repair, so placement must land below that.
set level $::env(DESIGN_NAME)
set targets [dict create \
  siu_member [dict create utilization {0.38 0.52} chains {core_clk 3 rx_clk 1} soft_blockages 0 \
    min_layer M2 max_layer M6 supply_layer M6 pin_layers {M5 M3}] \
  siu_top [dict create utilization {0.02 0.52} chains {core_clk 2} soft_blockages 6 \
    min_layer M2 max_layer M7 supply_layer M7 pin_layers {M5 M4 M3} channel_max 12.0 strip_max 10.0]]
set target [dict get $targets $level]

# A targets file can replace entries, to see the check fail on a wrong target.
if {[info exists ::env(CHECK_TARGETS)] && $::env(CHECK_TARGETS) != ""} {
  source $::env(CHECK_TARGETS)
}

# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/scan_util.tcl
set odb_file [expr {[env_var_exists_and_non_empty CHECK_ODB] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb"}]
read_db $odb_file
foreach extra [env_var_or_empty CHECK_EXTRA] {
  source $extra
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc result {name passed detail} {
  global misses
  if {$passed} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr misses
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
lassign [dict get $target utilization] low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of %.0f um2 free core, band %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {$core_area - $macro_area}] [expr {100 * $low}] [expr {100 * $high}]]

# KEEP-OUTS
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result soft_blockages [expr {$soft == [dict get $target soft_blockages]}] \
  "$soft soft placement blockages, expected [dict get $target soft_blockages]"

set rows_over_macros 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set halo [$macro getBBox]
    if {[$box xMin] < [$halo xMax] && [$halo xMin] < [$box xMax] && [$box yMin] < [$halo yMax] && [$halo yMin] < [$box yMax]} {
      incr rows_over_macros
    }
  }
}
result macro_keepout [expr {$rows_over_macros == 0}] "[llength $macros] macros, $rows_over_macros rows running under them"

# PIN SIDES
# Each pin is classed by the edge it touches and by its position along that edge.
proc pin_place {bterm} {
  global die
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {none 0 none}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    return [list north [microns $x] $layer]
  } elseif {[$box yMin] == [$die yMin]} {
    return [list south [microns $x] $layer]
  } elseif {[$box xMin] == [$die xMin]} {
    return [list west [microns $y] $layer]
  } elseif {[$box xMax] == [$die xMax]} {
    return [list east [microns $y] $layer]
  }
  return [list inside 0 $layer]
}

set pin_errors {}
set bus_position [dict create]
set die_left [microns [$die xMin]]
set die_width [microns [$die dx]]
set middle [expr {$die_left + $die_width / 2}]
set ingress_east -1e9
set egress_west 1e9
set control {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_place $bterm] side along layer
  if {[lsearch -exact [dict get $target pin_layers] $layer] < 0} {
    lappend pin_errors "$name on $layer"
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict set bus_position $base $index $along
  }
  if {$level == "siu_member"} {
    switch -glob $name {
      rx_*    { set wanted north; set half west }
      tx_*    { set wanted north; set half east }
      ing_*   { set wanted south; set half west; set ingress_east [expr {max($ingress_east, $along)}] }
      egr_*   { set wanted south; set half east; set egress_west [expr {min($egress_west, $along)}] }
      default { set wanted south; set half any; lappend control [list $name $along] }
    }
    set span [list $die_left [expr {$die_left + $die_width}]]
  } else {
    if {[regexp {^(rx|tx)_[a-z_]*[a-z]([0-7])(\[[0-9]+\])?$} $name -> direction member]} {
      set partition [$block findInst u_member$member]
      set box [$partition getBBox]
      set wanted [expr {$member < 4 ? "north" : "south"}]
      set half [expr {$direction == "rx" ? "west" : "east"}]
      set span [list [microns [$box xMin]] [microns [$box xMax]]]
    } else {
      set wanted west
      set half any
      set span {}
    }
  }
  if {$side != $wanted} {
    lappend pin_errors "$name on the $side edge, wanted $wanted"
    continue
  }
  if {$half != "any"} {
    lassign $span first last
    set centre [expr {($first + $last) / 2}]
    if {$along < $first || $along > $last || ($half == "west" && $along > $centre) || ($half == "east" && $along < $centre)} {
      lappend pin_errors "$name at $along um, wanted the $half half of $first to $last um"
    }
  }
}
foreach item $control {
  lassign $item name along
  if {$along < $ingress_east || $along > $egress_west} {
    lappend pin_errors "$name at $along um, outside the span between ingress and egress pins"
  }
}
dict for {base bits} $bus_position {
  set previous -1e9
  foreach index [lsort -integer [dict keys $bits]] {
    set along [dict get $bits $index]
    if {$along <= $previous} {
      lappend pin_errors "$base\[$index\] out of bit order"
    }
    set previous $along
  }
}
result pin_sides [expr {[llength $pin_errors] == 0}] "[llength [$block getBTerms]] ports, [llength $pin_errors] misplaced"
foreach line [lrange $pin_errors 0 19] {
  puts "      $line"
}

# MACROS
if {$level == "siu_top"} {
  set macro_errors {}
  set columns [dict create]
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set x [microns [$box xMin]]
    set y [microns [$box yMin]]
    set orientation [$macro getOrient]
    if {[[$macro getMaster] getName] == "siu_member"} {
      regexp {([0-9]+)$} $name -> member
      set wanted [expr {$member < 4 ? "R0" : "MX"}]
      if {$orientation != $wanted} {
        lappend macro_errors "$name is $orientation, wanted $wanted"
      }
      if {abs($x / 0.432 - round($x / 0.432)) > 1e-6 || abs($y / 2.16 - round($y / 2.16)) > 1e-6} {
        lappend macro_errors "$name at ($x, $y) is off the partition grid"
      }
      dict lappend columns [expr {$member < 4 ? "north" : "south"}] [list $x [microns [$box xMax]] $y [microns [$box yMax]]]
    } else {
      if {abs($y / 0.048 - round($y / 0.048)) > 1e-6 || abs($x / 0.054 - round($x / 0.054)) > 1e-6} {
        lappend macro_errors "$name at ($x, $y) has its pins off the M4 tracks or its edge off the sites"
      }
      if {$orientation ni {R0 MY}} {
        lappend macro_errors "$name is $orientation, wanted R0 or MY"
      }
      dict lappend srams [lindex [split $name /] 0] [list $x $orientation $name]
    }
  }

  # In each group of three the westmost SRAM is mirrored and the others are not.
  if {[info exists srams]} {
    dict for {group members} $srams {
      set members [lsort -real -index 0 $members]
      set pattern [lmap item $members {lindex $item 1}]
      if {$pattern != {MY R0 R0}} {
        lappend macro_errors "SRAMs of $group are $pattern from west to east, wanted MY R0 R0"
      }
    }
  }

  # Channels between neighbours and strips to the die edge.
  dict for {row boxes} $columns {
    set boxes [lsort -real -index 0 $boxes]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
      set gap [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]
      if {$gap > [dict get $target channel_max] || $gap < 0} {
        lappend macro_errors "$row channel $i is $gap um, limit [dict get $target channel_max]"
      }
    }
    foreach box $boxes {
      set strip [expr {$row == "north" ? [microns [$die yMax]] - [lindex $box 3] : [lindex $box 2] - [microns [$die yMin]]}]
      if {$strip > [dict get $target strip_max] || $strip <= 0} {
        lappend macro_errors "$row partition at x [lindex $box 0] leaves a $strip um strip to the die edge"
      }
    }
  }
  result macros [expr {[llength $macro_errors] == 0}] "[llength $macros] macros, [llength $macro_errors] errors"
  foreach line [lrange $macro_errors 0 19] {
    puts "      $line"
  }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI and QN to its scan_out port. Repair can
# put buffer trees on a QN net, so every branch of buffers is searched for the next SI.
proc next_links {net} {
  set shift_ins {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] == "SI"} {
        lappend shift_ins $inst
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output != "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return [list $shift_ins $ports]
}

set synchronizers [netlist_paths $::env(RESULTS_DIR)/1_2_yosys.v $level {^(sync_2ff|reset_sync)($|\$)}]
set chain_errors {}
set chained 0
set domain_count [dict create]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] != "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set reached_out 0
  while {$net != "NULL" && [llength $flops] <= 100000} {
    lassign [next_links $net] shift_ins ports
    if {[lsearch -exact $ports "scan_out\[$index\]"] >= 0} {
      set reached_out 1
    }
    if {[llength $shift_ins] != 1} {
      if {[llength $shift_ins] > 1} {
        lappend chain_errors "chain $index forks after [llength $flops] flops"
      }
      break
    }
    set flop [lindex $shift_ins 0]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $flops] == 0} {
    continue
  }
  set domains [lsort -unique [lmap flop $flops {flop_domain $flop}]]
  if {!$reached_out} {
    lappend chain_errors "chain $index does not reach scan_out\[$index\]"
  }
  if {[llength $domains] != 1} {
    lappend chain_errors "chain $index mixes $domains"
  }
  if {[is_synchronizer [[lindex $flops end] getName] $synchronizers]} {
    lappend chain_errors "chain $index ends on synchronizer flop [[lindex $flops end] getName]"
  }
  dict incr domain_count [lindex $domains 0]
  incr chained [llength $flops]
  puts "      chain $index: [lindex $domains 0], [llength $flops] flops"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  lappend chain_errors "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
}
dict for {domain count} [dict get $target chains] {
  set found [expr {[dict exists $domain_count $domain] ? [dict get $domain_count $domain] : 0}]
  if {$found != $count} {
    lappend chain_errors "$found chains on $domain, wanted $count"
  }
}
dict for {domain count} $domain_count {
  if {![dict exists [dict get $target chains] $domain]} {
    lappend chain_errors "$count chains on $domain, wanted none"
  }
}
result scan_chains [expr {[llength $chain_errors] == 0}] "$chained flops on [dict size $domain_count] domains, [llength $chain_errors] errors"
foreach line $chain_errors {
  puts "      $line"
}

# ROUTING LAYERS
set layer_errors {}
foreach {variable key} {MIN_ROUTING_LAYER min_layer MAX_ROUTING_LAYER max_layer} {
  if {$::env($variable) != [dict get $target $key]} {
    lappend layer_errors "$variable is $::env($variable), wanted [dict get $target $key]"
  }
}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm == "NULL"} {
    lappend layer_errors "no $net_name pin"
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {$layers != [list [dict get $target supply_layer]]} {
    lappend layer_errors "$net_name pins on $layers, wanted [dict get $target supply_layer]"
  }
}
result routing_layers [expr {[llength $layer_errors] == 0}] \
  "routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supply pins on [dict get $target supply_layer]"
foreach line $layer_errors {
  puts "      $line"
}

if {$misses > 0} {
  utl::error FLW 540 "$misses floorplan and scan checks missed their targets."
}
puts "All floorplan and scan checks met their targets."
