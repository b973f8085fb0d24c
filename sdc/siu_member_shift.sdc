# CLOCKS
# The partition has no scan clock pin. In shift the top's clock mux sends scan_clk to core_clk.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 43 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# u_rx_clock_mux passes core_clk to the receive logic, and rx_clk is idle.
set_case_analysis 1 [get_ports scan_mode]
# Scan flops take SI. The constant goes on the flops' SE pins and not on scan_en, because a 1
# on a clock gate's SE switches off the kit gate's unconditional CLK to GCLK arc, and every
# register behind a gate would then have no clock. The gates stay open through SE as built.
set scan_enables {}
foreach cell [get_cells -hierarchical *] {
  if {[string match SDF* [get_property $cell ref_name]]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "SE"} {
        lappend scan_enables $pin
      }
    }
  }
}
# The synthesized netlist has no scan flops yet.
if {[llength $scan_enables]} {
  set_case_analysis 1 $scan_enables
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {tx_data* tx_valid}]
set_load 10 [get_ports {ing_* cfg_rdata* cfg_rvalid scan_out*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Scan chains
# scan_en reaches the clock gates' SE pins and is timed with the chain inputs.
set_input_delay {*}$scan -max 400 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan -max 400 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# Partition ports
# The top's registers across the inner edge shift on the same scan clock, and the edge keeps
# its functional budgets.
set inner_inputs [get_ports {core_rst_n egr_* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set inner_outputs [get_ports {ing_* cfg_rdata* cfg_rvalid}]
set_input_delay {*}$scan -max 400 $inner_inputs
set_input_delay {*}$scan -min 0 $inner_inputs
set_output_delay {*}$scan -max 400 $inner_outputs
set_output_delay {*}$scan -min 0 $inner_outputs

# PHY ports
set phy_inputs [get_ports {rx_data* rx_valid}]
set phy_outputs [get_ports {tx_data* tx_valid}]
set_input_delay {*}$scan -max 570 $phy_inputs
set_input_delay {*}$scan -min 60 $phy_inputs
set_output_delay {*}$scan -max 400 $phy_outputs
set_output_delay {*}$scan -min 0 $phy_outputs
# The PHYs exchange no data while scan_en holds every flop on SI. Their ports are therefore
# not timed against the scan clock.
set_false_path -from $phy_inputs
set_false_path -to $phy_outputs

# RECEIVE RESET
# rx_rst_n is asynchronous and reaches only reset synchronizers. It keeps the functional
# bound of one core period.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rx_rst_n]
# Removal is the synchronizers' own matter, since rx_rst_n has no clock.
set_false_path -hold -from [get_ports rx_rst_n]

# WRITE POINTER INTO ITS SYNCHRONIZER
# In func, u_rx_fifo's Gray write pointer (receive clock) reaches the first stage of
# u_rx_fifo/u_write_sync (core_clk) as a synchronizer crossing, untimed by design. In shift both
# sides take scan_clk, the receive side through u_rx_clock_mux, and the path became a timed
# same-clock path; run 29 read it at -11.5 ps of hold at FF. scan_en holds every one of those four
# scan flops on SI in shift (SDFHx1 takes SI while SE is 1), so their D pins sample nothing here,
# and the paths into them are cut in shift alone. Proof that D is never sampled while scan_en is
# 1: the scan shift simulation (make scan-sim-member) shifts patterns through all four chains,
# which hold these four flops (their SI pins come from the flops ahead of them in the chain), and
# reads every pattern back unchanged while the write pointer's flops ahead of their D pins shift
# too. Func keeps the crossing as it is.
set_false_path -to [get_pins {u_rx_fifo/u_write_sync/stage1*/D}]
