# GLOBAL ROUTING
# Lower layers are derated hardest, since pin access crowds M2 and M3 and detailed routing slows most there.
# M6 and M7 have already lost every fifth track, so they get little more.
set layer_adjustments {
  M2 0.50
  M3 0.40
  M4 0.25
  M5 0.25
  M6 0.10
  M7 0.10
}
set congestion_iterations 50

# TRUNK RULE
# Double spacing on the trunk layers, at the minimum width that M6 and M7 allow
set trunk_rule clock_trunk
set trunk_spacing 0.064

# TRUNK ROUTING
# The trunks are routed alone first, with the layers below M6 blocked outside a window around each of their
# pins. The reach is half the gap of the closest pin pairs that were joined on M3 in r09, so two windows of one
# net never touch. A trunk that ran through another trunk's window is routed again inside its guides and the
# margin around them, with holes at its own pins and clear of the trunk wires that stay (by one width and one
# spacing of the layer, less a nanometre, set in the trunk stage from the technology).
set trunk_window_reach 0.7
set trunk_repair_margin 3.0
# Rounds of repair, and the detailed router's iterations in each. The full detailed route leaves the trunks as
# they are, so the trunk stage itself must end with no marker on them.
set trunk_repair_rounds 3
set trunk_repair_iterations 20

# DETAILED ROUTING GATE
set route_setup_limit -50
set antenna_iterations 3

# REPAIR AFTER GLOBAL ROUTING
# Hold is repaired with margin here, since routed parasitics move it by a few ps either way
set route_setup_margin 5
set route_hold_margin 6
set route_hold_buffer_percent 5
