# TIMING ECO WITH SLEW REPAIR
# The ECO of eco_route.tcl, with a repair of slew and capacitance, 10% under the limits, ahead of
# its hold repair, on the same extracted parasitics, and after it the hold buffers that
# ECO_HOLD_PINS names, if set (eco_hold_pins.txt: a cell, a count and the load pins on each line).
# The nets that they change are routed again with the hold buffers' nets. Used with ECO_REPAIR=hold.
# The hold repair's own table counts fewer buffers than it inserts on the extracted layout (run 35:
# 90 in the table, 244 new instances), so the buffers that it added are counted in the database as
# well and logged for the hold-buffer check (scripts/handoff/hold_buffers.py).
rename repair_timing eco_repair_timing
proc eco_hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
      incr count
    }
  }
  return $count
}
proc repair_timing {args} {
  if {"-hold" in $args} {
    repair_design -slew_margin 10 -cap_margin 10
    report_slack "Slew repaired"
    set before [eco_hold_buffer_count]
  }
  eco_repair_timing {*}$args
  if {"-hold" in $args} {
    puts "Hold buffers inserted: [expr {[eco_hold_buffer_count] - $before}] (new instances named hold and a number, counted in the database)"
  }
  if {"-hold" in $args && [info exists ::env(ECO_HOLD_PINS)] && $::env(ECO_HOLD_PINS) ne ""} {
    eco_hold_pins $::env(ECO_HOLD_PINS)
  }
}

proc eco_hold_pins {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set count 0
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line cell chain
    set names [lrange $line 2 end]
    set pins [get_pins -quiet $names]
    if {[llength $pins] != [llength $names]} {
      utl::error FLW 582 "$file: [llength $pins] of the pins [join $names {, }] found."
    }
    for {set i 0} {$i < $chain} {incr i} {
      incr count
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    }
  }
  puts "Hold buffers by name: $count ($file)"
}
source [file join [file dirname [info script]] eco_route.tcl]
