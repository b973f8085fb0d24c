source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# SUPPLY PINS
# The flow connects supplies only at the final report, so the buffers of timing-driven
# placement would stay off the grid in the placed database.
global_connect
