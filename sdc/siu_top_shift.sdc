# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 43 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# u_core_clock_mux sends scan_clk to the top's flops, the SRAMs and every partition.
set_case_analysis 1 [get_ports scan_mode]
# Scan flops and partitions take SI. The constant goes on the flops' SE pins and the scan_en pins
# of the partitions' views, and not on scan_en, because a 1 on a clock gate's SE switches off the kit gate's
# unconditional CLK to GCLK arc, and every register behind a gate would then have no clock. The
# gates stay open through SE as built.
set scan_enables {}
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  if {[string match SDF* $ref]} {
    set enable_pin SE
  } elseif {$ref eq "siu_member" && ![get_property $cell is_hierarchical]} {
    set enable_pin scan_en
  } else {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $enable_pin} {
      lappend scan_enables $pin
    }
  }
}
# The synthesized netlist has no scan flops yet.
if {[llength $scan_enables]} {
  set_case_analysis 1 $scan_enables
}
# The receive clocks are idle, because each partition's receive logic shifts on its core_clk
# pin. The partitions' views time rx_data, rx_valid and rx_rst_n against rx_clk, which leaves
# them untimed here; the PHYs exchange no data in shift. The chain ports of every partition meet
# core_clk flops and are timed against scan_clk.
set_case_analysis 0 [get_ports rx_clk*]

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
set scan [at_mean_arrival scan_clk]

# Scan chains
# scan_en reaches the clock gates' SE pins and is timed with the chain inputs.
set_input_delay {*}$scan -max 2000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# Host and transmit PHYs
set host_inputs [get_ports {host_in_data* host_in_valid host_in_last host_out_ready}]
set functional_outputs [get_ports {host_in_ready host_out_data* host_out_valid host_out_last tx_data* tx_valid*}]
set_input_delay {*}$scan -max 490 $host_inputs
set_input_delay {*}$scan -min 0 $host_inputs
set_output_delay {*}$scan -max 490 $functional_outputs
set_output_delay {*}$scan -min 0 $functional_outputs
# The host fabric and the PHYs exchange no data while scan_en holds every flop on SI. Their
# ports are therefore not timed against the scan clock.
set_false_path -from $host_inputs
set_false_path -to $functional_outputs

# CORE RESET
# core_rst_n is asynchronous and enters only u_core_reset_sync, as in functional mode.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports core_rst_n]
# Removal is the synchronizer's own matter, since core_rst_n has no clock.
set_false_path -hold -from [get_ports core_rst_n]
