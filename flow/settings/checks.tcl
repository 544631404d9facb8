set utilization_placed_max 0.62

# FIGURES
set utilization_tolerance 0.005
set slvt_share_limit 35.0
set skew_limit 80.0
set insertion_limit 350.0
set core_sinks_minimum 9000

# FROZEN OUTLINE
# Width and height of the die in um, fixed at RTL freeze
set frozen_outline {311.040 156.600}
