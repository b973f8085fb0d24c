# Bits keep their order along an edge, low index first.
proc bit_order {pins} {
  set keyed {}
  foreach pin $pins {
    if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> base index]} {
      lappend keyed [list $base $index $pin]
    } else {
      lappend keyed [list $pin -1 $pin]
    }
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -dictionary -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# Spread pin lists evenly over a span of one die edge, each list in order and in proportion
# to its size. North and south pins go on M5 tracks, east and west pins on M4 tracks.
proc place_edge {groups side start end} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  if {$total == 0} {
    return
  }
  set pitch [expr {($end - $start) / $total}]
  set index 0
  foreach group $groups {
    foreach pin [bit_order $group] {
      set along [expr {$start + ($index + 0.5) * $pitch}]
      set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
      switch $side {
        north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
        south { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
        west  { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
        east  { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
      }
      if {$side in {north south}} {
        place_pin -pin_name $pin -layer M5 -location $location -pin_size {0.024 0.192} -force_to_die_boundary
      } else {
        place_pin -pin_name $pin -layer M4 -location $location -pin_size {0.192 0.024} -force_to_die_boundary
      }
      incr index
    }
  }
}
