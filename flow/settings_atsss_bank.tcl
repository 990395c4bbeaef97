set sdc_file constraints/atsss_bank_flow.sdc

# floorplan
# The die is the core, since the top abuts the bank and needs no margin ring.
# Two rows of banks and the 15.6 um crossbar channel between them fill the top's
# core of 189.54 um, which leaves a bank at most 86.94 um tall: the 84 um slot
# macro, its halo toward the rows and five rows above it. The height is a whole
# number of row pairs, so that a copy mirrored about the x axis keeps its rails
# in step, and the width is a multiple of the M5 and M7 pitches and of the site.
set core_width 84.672
set core_height 86.940
set core_margin 0.0
set die_grid 1.728
set macro_halo 2.0
# Above and below a macro the halo is 1.5 um. At 2 um the row cutter drops the
# three rows over the slot macro, and the straps over that macro are then joined
# to the rest of the grid by no rail.
set macro_halo_y 1.5
# Rows narrower than row_min_width get no taps and are dropped, so the
# channel between two facing pin edges is at least that wide plus both halos.
# The uplink's channel is wider, so that most of the uplink logic lies in it
# and fewer of its nets pass round the corners of the live-state macro.
set row_min_width 14.0
set facing_channel 24.0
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
# North edge, west to east, in the order of the logic behind the pins, so that
# port nets drop straight down to it: the configuration macro's write data
# beside the downlink, and the uplink's own table operations beside the slots.
# The span over the slot macro carries no pins, since that macro blocks M1 to
# M4 under it and leaves a port net no horizontal track to its logic.
set pin_groups {
  "downlink request" {dl_valid dl_lane dl_flow* dl_length* dl_metrics_0* dl_metrics_1* dl_result_*}
  "configuration table" {dl_op dl_op_table* dl_op_write dl_op_data*}
  "uplink request" {ul_valid ul_descriptor* ul_busy}
  "clock and control" {clk rst sweep_active sweep_address* bank_index* scan_en scan_in* scan_out*}
  "table read-back" {op_done op_read_data*}
  "release" {release_valid release_descriptor* release_pop}
  "uplink table" {ul_op ul_op_write ul_op_flow* ul_op_data*}
  "counters" {count_*}
}
# span of the pins from the core's west edge, in um: they end short of the
# slot macro's halo, which the floorplan puts at 65.92 um and checks
set pin_span {0.0 65.8}
# pins keep off the M5 straps by this much, edge to edge
set pin_strap_clearance 0.1

# routing: the top's buses pass over the bank on M6 and M7
set signal_layers M2-M5
set clock_layers M4-M5

# power grid: M1 and M2 rails, M5 straps that are the bank's supply pins
set m5_strap {0.12 0.072 5.4 0.300}

# placement
set place_density 0.69
set place_options {-routability_driven}
# depth of the band under the pins that the placer keeps free, in um
set pin_band_depth 3.78
set port_strips {}
set port_strip_modules {}

# scan: two chains on clk, no synchronizer inside the bank
set scan_chains_clk 2
set scan_chains_hclk 0
set synchronizer_module ""
