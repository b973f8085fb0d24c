# Both sides of a top-level port's net, without the port itself
proc ::figures::port_connections {name} {
  set count 0
  set pin [sta::find_pin $name]
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_leaf]} {
      incr count
    }
  }
  $pins finish
  return $count
}
