# TIMING ECO WITH SLEW REPAIR
# The ECO of eco_route.tcl, with a repair of slew and capacitance, 10% under the limits, ahead of
# its hold repair, on the same extracted parasitics; the nets that it changes are routed again with
# the hold buffers' nets. Used with ECO_REPAIR=hold.
rename repair_timing eco_repair_timing
proc repair_timing {args} {
  if {"-hold" in $args} {
    repair_design -slew_margin 10 -cap_margin 10
    report_slack "Slew repaired"
  }
  eco_repair_timing {*}$args
}
source [file join [file dirname [info script]] eco_route.tcl]
