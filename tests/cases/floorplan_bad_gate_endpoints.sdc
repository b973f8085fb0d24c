delete_clock [get_clocks rx_clk]
