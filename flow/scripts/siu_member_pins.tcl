# PIN GROUPS
set block [ord::get_db_block]
set north_west {}
set north_east {}
set south_west {}
set south_middle {}
set south_east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    rx_*    { lappend north_west $name }
    tx_*    { lappend north_east $name }
    ing_*   { lappend south_west $name }
    egr_*   { lappend south_east $name }
    default { lappend south_middle $name }
  }
}

# Bits keep their order along the edge, low index to the west.
proc bit_order {pins} {
  set keyed {}
  foreach pin $pins {
    if {[regexp {^(.*)\[(\d+)\]$} $pin -> base index]} {
      lappend keyed [list $base $index $pin]
    } else {
      lappend keyed [list $pin -1 $pin]
    }
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -dictionary -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# Spread a list of pin lists over the span of an edge, each list in proportion to its size.
proc place_edge {groups y x_start x_end} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set pitch [expr {($x_end - $x_start) / $total}]
  set index 0
  foreach group $groups {
    foreach pin [bit_order $group] {
      set x [expr {$x_start + ($index + 0.5) * $pitch}]
      set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
      place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
      incr index
    }
  }
}

# EDGES
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set corner 2.0

place_edge [list $north_west $north_east] $die_top [expr {$die_left + $corner}] [expr {$die_right - $corner}]
place_edge [list $south_west $south_middle $south_east] $die_bottom [expr {$die_left + $corner}] [expr {$die_right - $corner}]

puts "Pins: north [llength $north_west] rx and [llength $north_east] tx, south [llength $south_west] ingress,\
  [llength $south_middle] control and [llength $south_east] egress"
