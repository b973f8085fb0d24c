# SUPPLY PINS
# Repair buffers get their supply connections here, as in global placement.
global_connect
