# CLOCKS
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name rx_clk -period 1428.5 [get_ports rx_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 43 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk rx_clk}]

# MODE
# u_rx_clock_mux passes rx_clk to the receive logic in functional mode.
set_case_analysis 0 [get_ports scan_mode]
# Scan flops take D, and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The timing views for the top are written with ABSTRACT_VIEW set, because a driver on the
# clock ports would be counted into every arc of the view.
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk}]
}
set_load 4 [get_ports {tx_data* tx_valid}]
set_load 10 [get_ports {ing_* cfg_rdata* cfg_rvalid scan_out*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set receive [at_mean_arrival rx_clk]

# Receive PHY
set rx_inputs [get_ports {rx_data* rx_valid}]
set_input_delay {*}$receive -max 570 $rx_inputs
set_input_delay {*}$receive -min 60 $rx_inputs

# Transmit PHY
set tx_outputs [get_ports {tx_data* tx_valid}]
set_output_delay {*}$core -max 400 $tx_outputs
set_output_delay {*}$core -min 0 $tx_outputs

# Partition ports
set inner_inputs [get_ports {core_rst_n egr_* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set inner_outputs [get_ports {ing_* cfg_rdata* cfg_rvalid}]
set_input_delay {*}$core -max 400 $inner_inputs
set_input_delay {*}$core -min 0 $inner_inputs
set_output_delay {*}$core -max 400 $inner_outputs
set_output_delay {*}$core -min 0 $inner_outputs

# Scan chains
# Every chain port meets a core_clk flop: chain 3 holds the receive flops, which run on rx_clk in
# this mode, between one core_clk flop at each end (scan_chain_ends.tcl). All chain ports are
# therefore timed against core_clk.
set_input_delay {*}$core -max 400 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# CLOCK CROSSINGS
# Both directions are bounded to one core period. That keeps the bits of a Gray pointer within
# one sampling edge of each other. A FIFO word is written at least two synchronizer cycles
# before it is read, which gives the storage read more room than this, and reset synchronizer
# inputs need no more.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# Hold is not checked between clocks that have no phase relation.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# RECEIVE RESET
# rx_rst_n is asynchronous and reaches only reset synchronizers on both clocks. One core period
# gets its assertion to both sides within a cycle, and its release is synchronized there.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rx_rst_n]
# Removal is the synchronizers' own matter, since rx_rst_n has no clock.
set_false_path -hold -from [get_ports rx_rst_n]
