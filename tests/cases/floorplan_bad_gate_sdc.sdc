set_load 4 [get_ports tx_ready]
