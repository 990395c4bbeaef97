# clock tree: the bank's skew, memory clock pins counted, stays within 40 ps
set memory_skew_limit 40.0

# Routing inside the bank ends at M5, so M2 and M4 are its only horizontal
# layers, and the via stacks of the M5 strap pairs already take their tracks out
# of the router's capacity. Their reserves are therefore kept below the
# block's, and detailed routing closes at these without a violation.
set route_layer_adjustments {M2 0.3 M3 0.3 M4 0.1 M5 0.2}
