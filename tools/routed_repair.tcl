# Rounds of repair on the extracted wires for the ECO stage (flow/eco.tcl),
# where a design's settings give eco_routed_rounds above 0: laypnr's own
# repair_routed_timing repairs setup and hold on extracted parasitics, routes
# and extracts again, and takes back a round that made things worse. Each
# round repairs at the setup margin of the flow and at the ECO's hold margin,
# and with -all_gains keeps any round that gains. On run t24's routed top it
# took setup at SS from -18.5 ps to -10.6 ps in three rounds and 31 s, hold
# staying at +5.6 ps (a trial outside the flow, on the ECO stage's database);
# in the flow on run t32 one round took it from -4.1 ps to +2.6 ps.
# The clock nets that the ECO stage keeps from repair stay kept.
repair_routed_timing -rounds $eco_routed_rounds -all_gains \
  -setup_margin $setup_margin -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -droute_end_iter $route_end_iteration]
