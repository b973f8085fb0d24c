# SIGNAL WIRE SCALE
# With SIGNAL_RC_SCALE set, the repair sessions estimate signal wires with the platform's
# resistance and capacitance per layer (and per length, before global routing) times that factor.
# On run 17's routed partition the extracted parasitics read the worst setup path at -116.3 ps and
# 7.46 ns in all, where the global routes on the same database, as the platform estimates them,
# read -36.0 ps and 0.74 ns; the repair was aiming at the wrong delays.
if {[info exists ::env(SIGNAL_RC_SCALE)] && $::env(SIGNAL_RC_SCALE) != ""} {
  set rc_scale $::env(SIGNAL_RC_SCALE)
  set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set rc_text [read $rc_file]
  close $rc_file
  set rc_layers 0
  foreach {line layer r c} [regexp -all -inline -line \
      {^set_layer_rc -layer (M[2-9]) -resistance (\S+) -capacitance (\S+)} $rc_text] {
    set_layer_rc -layer $layer -resistance [expr {$r * $rc_scale}] -capacitance [expr {$c * $rc_scale}]
    incr rc_layers
  }
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> r c] ||
      $rc_layers == 0} {
    utl::error FLW 600 "The platform's setRC.tcl has no signal layer or wire values to scale."
  }
  set_wire_rc -signal -resistance [expr {$r * $rc_scale}] -capacitance [expr {$c * $rc_scale}]
  puts "Signal wire resistance and capacitance scaled by $rc_scale on $rc_layers layers"
}
