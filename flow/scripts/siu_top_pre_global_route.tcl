# The top's hook before global routing: the shared hook, then a bound on the repair that follows
# global routing.
#
# In run 18 that repair ran for over three hours and was stopped. Its setup part spent 1,149
# iterations on a clock gate's enable (u_host_if's gate takes its clock up to 200 ps before its
# registers), which no data-path move can mend. Its hold part fixed about four endpoints a
# minute, at some 4 s an iteration, and was still at -60.1 ps on one scan input after 2,860
# iterations. Until the tree's gates and insertion are mended, the repair here is bounded, so
# that the stage ends and the misses stand for sign-off: setup by its iterations, hold by the
# buffers it may add (as a share of the instances), since the hold repair does not stop at
# -max_iterations (run 19 went past 400).
source [file join [file dirname [info script]] pre_global_route.tcl]

# CLOCK LAYERS
# The trunk's stages were planned with M7's resistance, and on M5's they took 55 ps a stage for 40
# (run 12 and the trunk trials of run 28), so the top's clock nets are kept to M6 and M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TOP_CLOCK_ROUTE_LAYERS)

set ::top_grt_setup_iterations 100
# Run 28's repair stopped at 1% (935 buffers) with -10.0 ps left against its 10 ps margin, and the
# routed top then read hold -9.8 ps at SS and -11.7 ps at FF: routing takes about 10 ps more. The
# hold repair here keeps 20 ps of margin and may add up to 3% of the instances (the top's hold
# buffers were 4.95% of its cell area in run 28, against under 10%).
set ::top_grt_hold_buffer_percent 3
set ::top_grt_hold_margin 20

# global_route.tcl calls this procedure after its repair_design; it is defined again here.
proc ::repair_timing_helper { args } {
  log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -skip_last_gasp -max_iterations $::top_grt_setup_iterations -verbose
  # Reaching the bound ends the repair with RSZ-0060, an error, after the buffers are in.
  if {[catch {log_cmd repair_timing -hold -hold_margin $::top_grt_hold_margin \
               -max_buffer_percent $::top_grt_hold_buffer_percent -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "Hold repair stopped at its bound of $::top_grt_hold_buffer_percent% ($message)"
  }
}
puts "Repair after global routing bounded: $::top_grt_setup_iterations setup iterations, hold buffers up to $::top_grt_hold_buffer_percent% of the instances at a margin of $::top_grt_hold_margin ps"
