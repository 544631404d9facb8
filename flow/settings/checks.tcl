set utilization_placed_max 0.62
