set sdc_file constraints/atsss_bank_flow.sdc

# floorplan
# The die is the core, since the top abuts the bank and needs no margin ring.
# The top stands eight banks in one row of columns the full height of its core,
# 704 rows, so the bank is that tall and as narrow as its macro column and the
# logic beside it allow. The width is a multiple of the site and of the M5 and
# M7 pitches, so that a copy mirrored about the y axis keeps its sites and
# straps on the top's grids. At 39.744 um the top's own rows were 98% used
# and its units spread along the whole row, so the bank was narrowed to 36.288
# um, about 79% of its rows used, which gives the top 5,300 um2 more rows.
set core_width 36.288
set core_height 190.080
set core_margin 0.0
set die_grid 1.728
set macro_halo 1.5
set macro_halo_y 1.5
# The rows between the two register files are narrower than the block's
# least tapped row. They are kept, since the end caps at both ends are taps.
set row_min_width 3.0
set pin_reach 10.0

# Macro column on the west edge, every pin edge facing east. The column is one
# macro wide, so the two register files stand side by side with a channel of
# rows between them, which the western one's pins face.
set macro_orientation(config) MY
set macro_orientation(live_downlink) MY
set macro_orientation(live_uplink) MY
set macro_orientation(slots) MY
# The channel between the register files ends a little past a strap pair,
# since its rows are fed from that pair alone: rows running 4.4 um beyond it
# dropped 1.1 % at their far end.
set register_channel 3.5
# rows between the configuration macro and the register files above them
set register_band 4.32

# pins of the bank, all on the east edge, from its pin table
set pin_table_file [expr {[info exists ::env(BANK_PIN_TABLE)] ? $::env(BANK_PIN_TABLE) : "doc/pins_bank.csv"}]
set pin_edge east
set pin_layer M4
# East edge, north to south, in the order of the logic behind the pins: the
# downlink and the configuration table beside the configuration macro at the
# north edge, the clock near mid-height, and the uplink and the release beside
# the register files and the slot macro at the south edge.
set pin_groups {
  "downlink request" {dl_valid dl_lane dl_flow* dl_length* dl_metrics_0* dl_metrics_1* dl_result_*}
  "configuration table" {dl_op dl_op_table* dl_op_write dl_op_data* sweep_active sweep_address*}
  "counters" {count_*}
  "clock and control" {clk rst bank_index* scan_en scan_in* scan_out*}
  "table read-back" {op_done op_read_data*}
  "uplink table" {ul_op ul_op_write ul_op_flow* ul_op_data*}
  "uplink request" {ul_valid ul_descriptor* ul_busy}
  "release" {release_valid release_descriptor* release_pop}
}
# The downlink request pins, which every bank takes from buses broadcast along
# the top's row, are spread among the counter pins, which go only to the
# channel beside the bank, so that the broadcast buses fill the north of the
# top's channels half as densely.
set pin_interleave {"downlink request" "counters"}
# span of the pins along the edge, in um from the south edge
set pin_span {0.0 190.080}

# routing: the top's buses pass over the bank on M6 and M7
set signal_layers M2-M5
set clock_layers M4-M5

# Power grid: M1 and M2 rails, M5 straps that are the bank's supply pins. The
# offset puts a strap pair just past the halo of each macro pin edge, so that
# the rows that hold the pins' drivers and the memory clock buffers are fed
# from both ends.
set m5_strap {0.12 0.072 5.4 5.0}

# placement
set place_density 0.69
set place_options {-routability_driven}
# depth of the band along the pin edge that the placer keeps free, in um
set pin_band_depth 2.7
set port_strips {}
set port_strip_modules {}

# scan: two chains on clk, no synchronizer inside the bank
set scan_chains_clk 2
set scan_chains_hclk 0
set synchronizer_module ""
# clock tree: the bank's skew, memory clock pins counted, stays within 40 ps
set memory_skew_limit 40.0

# Routing inside the bank ends at M5, so M2 and M4 are its only horizontal
# layers, and the via stacks of the M5 strap pairs already take their tracks out
# of the router's capacity. Their reserves are therefore kept below the
# block's, and detailed routing closes at these without a violation.
set route_layer_adjustments {M2 0.3 M3 0.3 M4 0.1 M5 0.2}
