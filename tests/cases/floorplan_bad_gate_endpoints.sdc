unset_output_delay [get_ports tx_valid]
