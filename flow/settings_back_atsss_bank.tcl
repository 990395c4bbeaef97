# clock tree: the bank's skew, memory clock pins counted, stays within 40 ps
set memory_skew_limit 40.0

# routing inside the bank ends at M5
set route_layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2}
