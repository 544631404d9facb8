set place_density 0.62
set padding_sites 1
set padding_min_signal_pins 5
