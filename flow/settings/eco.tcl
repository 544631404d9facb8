# REPAIR ON THE ROUTED DATABASE
# Switched off: in run r07 the incremental detailed route stopped on a pin without access point (DRT-1231)
# each time, and a retry rerouted the whole block. The stage then only extracts and reports.
set eco_repair 0

# Small margins: extracted wires differ from sign-off's by a few ps
set eco_setup_margin 3
set eco_hold_margin 4
set eco_hold_buffer_percent 2

# TEST INPUT ROOTS
set eco_root_buffer BUFx16f_ASAP7_75t_R
set eco_root_minimum_loads 4
