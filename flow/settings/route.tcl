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
# margin around them, with holes at its own pins and clear of the trunk wires that stay.
set trunk_window_reach 0.7
set trunk_repair_margin 3.0
# The hole around a wire of a trunk that stays is 0.12 um on each side, but on M3, where it is 0.036 um: the
# minimum spacing between a blockage and a wire (0.018 um, M3 has no spacing table) and one wire width. Such
# a hole is wider than the end-to-end spacing (0.031 um) and too narrow for another M3 wire beside the staying
# one, which would need 0.054 um. In run r21, with 0.12 um on every layer, two repaired trunks kept M3 jogs
# between their own pin windows on the track beside a neighbour's M3 wire, inside its hole. Trials on r21's
# global-route database, first repair round: 0.035 um on M2 and M3 and 0.047 um on M4 and M5 left 4,001
# markers after the first iteration, 3,346 of them spacing on M4 and M5; 0.036 um on M2 and M3 and 0.096 um
# on M4 and M5 left 362 after the fourth, spacing on M4 and M5 and end-of-line keep-outs on M2, and none on
# M3 in either. With 0.12 um on those layers r21's rounds ended without markers.
set trunk_repair_clearance {M2 0.12 M3 0.036 M4 0.12 M5 0.12}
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
