name,figure,value
atsss,bench_descriptors_per_cycle,3.269
atsss,bench_downlink_latency_cycles,8
atsss,bench_uplink_held_fraction,0.228
atsss,cell_area_um2,16952.9
atsss,core_area_um2,39363.7
atsss,die_area_um2,40277.2
atsss,excepted_endpoints,336
atsss,exceptions,10
atsss,hold_slack_ns,0.006068
atsss,max_delays_ns,13.2092
atsss,period_ns,0.70922
atsss,power_mw,196.136
atsss,setup_slack_ns,0.007989
atsss,synth_cells,84118
atsss,timed_endpoints,109820
atsss,wire_length_um,1.06882e+06
atsss_8_banks,bench_descriptors_per_cycle,3.545
atsss_8_banks,bench_downlink_latency_cycles,8
atsss_8_banks,bench_uplink_held_fraction,0.231
atsss_8_banks,cell_area_um2,8444.33
atsss_8_banks,core_area_um2,72260.8
atsss_8_banks,die_area_um2,74742.9
atsss_8_banks,excepted_endpoints,336
atsss_8_banks,exceptions,10
atsss_8_banks,hold_slack_ns,0.005144
atsss_8_banks,max_delays_ns,13.2092
atsss_8_banks,period_ns,0.70922
atsss_8_banks,setup_slack_ns,0.011061
atsss_8_banks,synth_cells,33033
atsss_8_banks,timed_endpoints,57398
atsss_8_banks,wire_length_um,1.20443e+06
atsss_bank,bench_descriptors_per_cycle,3.545
atsss_bank,bench_downlink_latency_cycles,8
atsss_bank,bench_uplink_held_fraction,0.231
atsss_bank,cell_area_um2,2903.45
atsss_bank,core_area_um2,6897.62
atsss_bank,die_area_um2,6897.62
atsss_bank,excepted_endpoints,0
atsss_bank,exceptions,2
atsss_bank,hold_slack_ns,0.010249
atsss_bank,period_ns,0.70922
atsss_bank,power_mw,32.6775
atsss_bank,setup_slack_ns,0.015225
atsss_bank,synth_cells,15951
atsss_bank,timed_endpoints,18486
atsss_bank,wire_length_um,107504
atsss_revision_b,bench_descriptors_per_cycle,3.269
atsss_revision_b,bench_downlink_latency_cycles,8
atsss_revision_b,bench_uplink_held_fraction,0.228
atsss_revision_b,cell_area_um2,16952.9
atsss_revision_b,core_area_um2,39363.7
atsss_revision_b,die_area_um2,40277.2
atsss_revision_b,excepted_endpoints,336
atsss_revision_b,exceptions,10
atsss_revision_b,hold_slack_ns,0.006068
atsss_revision_b,max_delays_ns,13.2092
atsss_revision_b,period_ns,0.70922
atsss_revision_b,power_mw,196.234
atsss_revision_b,setup_slack_ns,0.007978
atsss_revision_b,synth_cells,84118
atsss_revision_b,timed_endpoints,109820
atsss_revision_b,wire_length_um,1.07314e+06
