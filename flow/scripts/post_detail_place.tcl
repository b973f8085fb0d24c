# SETUP REPAIR
# The flow repairs timing only after the clock tree, which left placed paths on weak drivers,
# such as an x1 scan flop driving 114 um of wire towards a port at the top. One setup pass
# sizes and buffers them here, and the moved cells are legalized again.
puts "Setup before repair: [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement
puts "Setup after repair: [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"

# SUPPLY PINS
# Repair buffers get their supply connections here, as in global placement.
global_connect
