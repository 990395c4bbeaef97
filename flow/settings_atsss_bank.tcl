set sdc_file constraints/atsss_bank_flow.sdc

# floorplan
# The outline holds the 84 um slot macro with a band of rows above it for the
# port stages, and about 75 % of its area after placement. Its height is a
# whole number of row pairs, so that a copy mirrored about the x axis keeps its
# rails in step, and the die width is a multiple of the M5 and M7 pitches and
# of the site.
set core_width 82.512
set core_height 90.720
set core_margin 1.08
set die_grid 1.728
set macro_halo 2.0
# Rows narrower than row_min_width get no taps and are dropped, so the
# channel between two facing pin edges is that wide plus both halos.
set row_min_width 14.0
set facing_channel [expr {$row_min_width + 2 * $macro_halo + 0.5}]
set pin_reach 10.0

# Macro orientations. The west column faces east, the slot macro at the east
# edge faces west, and the uplink live state faces the slot macro across the
# channel that both pin edges share.
set macro_orientation(config) MY
set macro_orientation(live_downlink) MY
set macro_orientation(live_uplink) MY
set macro_orientation(slots) R0

# pins of the bank, all on the north edge, from its pin table
set pin_table_file [expr {[info exists ::env(BANK_PIN_TABLE)] ? $::env(BANK_PIN_TABLE) : "doc/pins_bank.csv"}]
set pin_edge north
set pin_layer M5
# north edge, west to east, so that the top's buses land beside their logic
set pin_groups {
  "downlink request" {dl_valid dl_lane dl_flow* dl_length* dl_metrics_0* dl_metrics_1* dl_result_*}
  "uplink request" {ul_valid ul_descriptor* ul_busy}
  "clock and control" {clk rst sweep_active sweep_address* bank_index* scan_en scan_in* scan_out*}
  "release" {release_valid release_descriptor* release_pop}
  "table operation" {dl_op dl_op_table* dl_op_write dl_op_data* ul_op ul_op_write ul_op_flow* ul_op_data* op_done op_read_data*}
  "counters" {count_*}
}
# pins keep off the M5 straps by this much, edge to edge
set pin_strap_clearance 0.1

# routing: the top's buses pass over the bank on M6 and M7
set signal_layers M2-M5
set clock_layers M4-M5

# power grid: M1 and M2 rails, M5 straps that are the bank's supply pins
set m5_strap {0.12 0.072 5.4 0.300}

# placement
set place_density 0.82
set port_strips {}
set port_strip_modules {}

# scan: two chains on clk, no synchronizer inside the bank
set scan_chains_clk 2
set scan_chains_hclk 0
set synchronizer_module ""
