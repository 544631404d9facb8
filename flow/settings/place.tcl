set place_density 0.62
set padding_sites 1
set padding_min_signal_pins 5

# TEST INPUT TREES
# scan_en reaches every scan flop and clock gate, over 11,000 pins
set test_tree_ports {scan_en test_mode}
set test_tree_buffer BUFx4_ASAP7_75t_R
set test_tree_fanout 24
