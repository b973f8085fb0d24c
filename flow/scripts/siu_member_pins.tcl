source $::env(FLOW_SCRIPTS)/pin_util.tcl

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

# EDGES
# The outer (north) edge faces the PHYs and the inner (south) edge the top's delay buffer.
set die [$block getDieArea]
set corner 2.0
set west [expr {[ord::dbu_to_microns [$die xMin]] + $corner}]
set east [expr {[ord::dbu_to_microns [$die xMax]] - $corner}]
set middle [expr {($west + $east) / 2}]
suppress_message PPL 70
place_edge [list $north_west] north $west [expr {$middle - $corner}]
place_edge [list $north_east] north [expr {$middle + $corner}] $east
place_edge [list $south_west $south_middle $south_east] south $west $east
unsuppress_message PPL 70

puts "Pins: north [llength $north_west] rx and [llength $north_east] tx, south [llength $south_west] ingress,\
  [llength $south_middle] control and [llength $south_east] egress"
