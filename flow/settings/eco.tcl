# REPAIR ON THE ROUTED DATABASE
# Small margins: extracted wires differ from sign-off's by a few ps
set eco_setup_margin 3
set eco_hold_margin 4
set eco_hold_buffer_percent 2
set eco_slew_margin 10
set eco_cap_margin 5
# A gate of tied inputs with this many loads or more takes the strongest cell of its function
set eco_constant_loads 8

# INCREMENTAL ROUTING
# A pin that loses its access point takes the nets of every cell within this many um with it
set eco_access_reach 1.0

# GUIDES BY HAND
# A touched net that the incremental global route leaves without guides gets them on M1 up to this level
set eco_guide_top_level 3
