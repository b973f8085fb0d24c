# CLOCKS
create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
for {set member 0} {$member < 8} {incr member} {
  create_clock -name rx_clk$member -period 1428.5 [get_ports rx_clk$member]
}
set_clock_uncertainty -setup 43 [get_clocks rx_clk*]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# u_core_clock_mux passes core_clk, and each partition's receive mux passes its rx_clk.
set_case_analysis 0 [get_ports scan_mode]
# Scan flops take D, and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view and carries 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {tx_data* tx_valid*}]
set_load 10 [get_ports {host_in_ready host_out_* scan_out*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Host
set host_inputs [get_ports {host_in_data* host_in_valid host_in_last host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_data* host_out_valid host_out_last}]
set_input_delay {*}$core -max 490 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 490 $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# PHYs
for {set member 0} {$member < 8} {incr member} {
  set receive($member) [at_mean_arrival rx_clk$member]
  set rx_inputs [get_ports "rx_data$member* rx_valid$member"]
  set_input_delay {*}$receive($member) -max 570 $rx_inputs
  set_input_delay {*}$receive($member) -min 60 $rx_inputs
}
set tx_outputs [get_ports {tx_data* tx_valid*}]
set_output_delay {*}$core -max 400 $tx_outputs
set_output_delay {*}$core -min 0 $tx_outputs

# Scan chains
# Every chain port meets a core_clk flop, a partition's chain 3 too, whose receive flops lie
# between a core_clk flop at each end, so every chain port is timed against core_clk.
set_input_delay {*}$core 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$core 0 [get_ports {scan_out[0] scan_out[1]}]
for {set member 0} {$member < 8} {incr member} {
  for {set chain 0} {$chain < 4} {incr chain} {
    set bit [expr {2 + 4 * $member + $chain}]
    set_input_delay {*}$core 0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$core 0 [get_ports "scan_out\[$bit\]"]
  }
}
# No scan data is launched or captured while scan_en is low. Paths through the scan ports are
# cut here and timed against scan_clk in shift.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# CLOCK CROSSINGS
# Inside each partition the core reset also enters the receive side's reset synchronizers, and
# the partition's view checks its core_rst_n pin against rx_clk as well. One core period gets
# the reset there within a cycle of its arrival on the core side.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk*]
# Hold is not checked between clocks that have no phase relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk*]

# CORE RESET
# core_rst_n is asynchronous and enters only u_core_reset_sync. One core period is enough for
# its assertion, and its release is synchronized there.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports core_rst_n]
# Removal is the synchronizer's own matter, since core_rst_n has no clock.
set_false_path -hold -from [get_ports core_rst_n]

# RECEIVE RESETS
# Each rx_rst_n goes straight to its partition, which synchronizes it to both of its clocks.
# One core period gets the assertion there within a cycle.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rx_rst_n*]
# Removal is the partitions' own matter, since rx_rst_n has no clock.
set_false_path -hold -from [get_ports rx_rst_n*]
