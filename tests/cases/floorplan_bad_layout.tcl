# A placed partition spoilt in two ways: one receive pin moved to the inner edge, and the
# scan_out port of chain 0 moved onto its scan_in net, so the chain is cut short.
set block [ord::get_db_block]
place_pin -pin_name rx_valid -layer M5 -location {1.0 0} -pin_size {0.024 0.192} -force_to_die_boundary

set scan_out [$block findBTerm {scan_out[0]}]
$scan_out disconnect
$scan_out connect [[$block findBTerm {scan_in[0]}] getNet]
