source $::env(FLOW_SCRIPTS)/pin_util.tcl
source $::env(FLOW_SCRIPTS)/siu_top_geometry.tcl

# PIN GROUPS
# A member's PHY pins lie over its partition, receive on the west half and transmit on the east
# half. Clock, reset, host and scan pins take the west edge.
set block [ord::get_db_block]
set west_groups [dict create host_in {} core {} scan {} host_out {} other {}]
for {set member 0} {$member < 8} {incr member} {
  set receive($member) {}
  set transmit($member) {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(rx|tx)_[a-z_]*[a-z]([0-7])(\[[0-9]+\])?$} $name -> direction member]} {
    if {$direction == "rx"} {
      lappend receive($member) $name
    } else {
      lappend transmit($member) $name
    }
    continue
  }
  switch -glob $name {
    host_in_*  { dict lappend west_groups host_in $name }
    host_out_* { dict lappend west_groups host_out $name }
    core_*     { dict lappend west_groups core $name }
    scan_*     { dict lappend west_groups scan $name }
    default    { dict lappend west_groups other $name }
  }
}

# EDGES
suppress_message PPL 70
for {set member 0} {$member < 8} {incr member} {
  set left [expr {[lindex $partition_xs [expr {$member % 4}]] + 2.0}]
  set right [expr {[lindex $partition_xs [expr {$member % 4}]] + $partition_width - 2.0}]
  set middle [expr {($left + $right) / 2}]
  set side [expr {$member < 4 ? "north" : "south"}]
  place_edge [list $receive($member)] $side $left [expr {$middle - 2.0}]
  place_edge [list $transmit($member)] $side [expr {$middle + 2.0}] $right
}

# The west pins take a span around the die's middle at 0.48 um (ten M4 tracks). Spread over the
# whole edge, they pulled host_if across the west end, and its port paths missed by up to 121 ps.
set west_pitch 0.48
set west_span [expr {[llength [concat {*}[dict values $west_groups]]] * $west_pitch}]
set west_first [expr {($die_height - $west_span) / 2}]
place_edge [dict values $west_groups] west $west_first [expr {$west_first + $west_span}]
unsuppress_message PPL 70

puts "Pins: [llength [concat {*}[dict values $west_groups]]] on the west edge,\
  [llength $receive(0)] receive and [llength $transmit(0)] transmit over each partition"
