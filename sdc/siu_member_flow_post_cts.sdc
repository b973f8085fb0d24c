# Read by the flow after the clock tree, on top of siu_member_flow.sdc (flow/scripts/post_cts.tcl).

# SHIFT HOLD AT THE RECEIVE CHAIN'S INPUT
# The flow times scan_in[3] against rx_clk, as in functional mode. In shift the receive flops take
# scan_clk through the core tree and u_rx_clock_mux, later than the scan clock's mean arrival that
# the shift budget counts from: sign-off read hold at scan_in[3] 52.9 ps short at SS and 41.6 ps
# at FF (run 20), which the flow cannot see in functional mode. The repair after the tree
# therefore keeps 100 ps more hold at that port.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival rx_clk] -min -100 [get_ports {scan_in[3]}]
