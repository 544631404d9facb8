# REPAIR ON THE ROUTED DATABASE
# Small margins: extracted wires differ from sign-off's by a few ps
set eco_setup_margin 3
set eco_hold_margin 4
set eco_hold_buffer_percent 2
