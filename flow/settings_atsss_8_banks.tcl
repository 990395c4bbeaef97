# the top level above eight hardened banks
set num_banks 8
set sdc_file constraints/atsss_8_banks_flow.sdc
set bank_master atsss_bank
set bank_lef [expr {[info exists ::env(TOP_BANK_LEF)] ? $::env(TOP_BANK_LEF) : "build/bank/handoff/atsss_bank.lef"}]
set bank_liberty [expr {[info exists ::env(TOP_BANK_LIBERTY)] ? $::env(TOP_BANK_LIBERTY) : ""}]
set bank_gds [expr {[info exists ::env(TOP_BANK_GDS)] ? $::env(TOP_BANK_GDS) : "build/bank/handoff/atsss_bank.gds"}]
# every stage reads the bank with the kit's macros, its model at SS with the slow cells
lappend macro_lefs $bank_lef
if {$bank_liberty ne ""} {
  lappend slow_libs $bank_liberty
}
set pin_map_source doc/pins_revision_a.csv
set pin_map_top [expr {[info exists ::env(TOP_PIN_MAP)] ? $::env(TOP_PIN_MAP) : "doc/pins_8_banks.csv"}]

# outline
# The bank's synthesized cells and macros, which the top counts eight times
# beside its own at the starting utilization.
set bank_synth_area 4927.6
# The outline was sized from the first synthesis at 63 % and 2:1, and the bank
# column was then drawn to its height. The top's later RTL keeps both, so the
# utilization is counted, not set.
set core_width 380.160
set core_height 190.080

# arrangement
# One row of eight bank columns, the full height of the core. The banks go in
# pairs that face a shared channel with their pin edges: an even bank as drawn,
# its pins on its east edge, and the odd bank mirrored about the y axis. The
# crossbar share of both banks stands in their channel, and the east-west buses
# run over the banks on M6.
set bank_orientation(even) R0
set bank_orientation(odd) MY
# Rows stop four sites short of a bank, well clear of the spacing rules of the
# layers that its abstract obstructs. The zones and channels are short of
# rows, and half a micron at each of the ten bank edges that face them took
# about 700 um2.
set bank_halo 0.216
# The banks' M4 pins land on the top's M4 tracks only if the core starts on a
# multiple of that pitch as well as of the row height.
set core_margin 2.16
# The top's M5 straps come twice as often as the block's, and wider. With the
# block's plan (0.12 um every 5.4 um) the top's own drop check read 1.99 % on
# VDD and 2.17 % on VSS on run t21's layout, against the 1 % that the
# specification leaves the top, worst in the west zone and the middle channel.
# The same layout with its grid drawn again read 1.01 % and 1.12 % with 0.12 um
# every 2.7 um, and 0.78 % and 0.88 % with 0.216 um every 2.7 um; wider straps
# every 5.4 um read 1.31 % at best (0.6 um), and denser M6 straps helped less,
# so the rails' run to the next M5 strap counts most.
set m5_strap {0.216 0.072 2.7 0.300}
# Zones and channels share the width left by the banks at one density of
# their placed cells, above these floors. The growth of each region's cells
# from synthesis to placement is that of the first placement of this row,
# where the channels, full, took the broadcast buses' buffers and tripled. The
# channels keep that width: taken at their measured growth (2.55, with the east
# zone 6 um wider), they lost vertical tracks and overflowed at global routing
# (32,478 tracks over, from 13,572). The west
# zone also holds the path-metrics column, and a strip west of it for the
# classifier and N6 port stages, whose pins lie on the west edge beside it.
set placed_growth {west 1.77 east 1.48 channel 3.24}
set channel_min 6.0
set west_zone_min 12.0
set east_zone_min 12.0
set west_port_strip 4.32
set west_zone_modules {atsss_dl_ingress atsss_metrics atsss_n6_egress}
set east_zone_modules {atsss_tun_egress atsss_acc_ingress atsss_ahb_slave atsss_regs}
# the counter snapshots of the register unit are per bank and stand in the channels
set channel_register_patterns {core.regs.snapshot_bank*}
# slices of each N6 merge member's descriptor bits up its release pins
set merge_slices 4
# flops of the zones' units that serve one bank or the middle of the row, and
# the path metrics, broadcast to every bank, which the placer sets nearer the
# middle
# the band of the core's height for the payload delay lines and the tunnel
# egress entries, clear of the banks' downlink pins at the north and of their
# release and uplink request pins in the south 62 um, where the N6 merge chains
# already cross the banks on M6
set payload_band_bottom 64.0
set payload_band_top 125.0
# In the east zone the tunnel egress entries take a band of their own. In the
# west's band their rows lacked 219 um2, and up to 170 um they pushed the
# register unit into the north-east corner, which then ran short of vertical
# tracks beside the AHB-Lite pins.
set east_payload_band_bottom 20.0
set east_payload_band_top 130.0
set zone_free_patterns {core.regs.snapshot_bank* core.regs.counter_chain* core.dl_ingress_*.credit_stage*
  core.dl_ingress_*.metrics_reg*}
# banks and zone edges stand on a grid of whole sites and M5 tracks
set bank_grid 0.432
set bank_pair_gap 0.0
# rows stop at the bank's halo; a channel's rows are narrower than the
# block's minimum, and are kept, since the end caps at both ends are tap cells
set top_row_min_width 3.0

# power grid over the banks, which keep theirs at or below M5
set bank_pdn_layers {M5 M6}
set channel_signal_layers {M2 M4 M6}
set over_bank_layers {M6}
# north and south pins over a bank go up to M7, since the bank holds M5
set pin_layer_over_banks M7
# The AHB-Lite pins are packed against the east end of the north edge, closer
# than in revision A where that keeps them all over the east zone: over the
# last bank they crowded the corner on M6 and M7.
set east_packed_interfaces {AHB-Lite}
set east_packed_margin 2.0
set edge_spread_interfaces {scan}
# The east edge's pins, access and tunnel alike, keep revision A's order along
# it and are spread evenly over its whole height: packed as in revision A, the
# first access lane's 130 pins stood in 13 um and the east zone beside them ran
# short of vertical tracks at global routing.
set even_spread_edges {east}
set even_spread_margin 3.0

# placement
# Repair leaves the nets over the banks unbuffered against switching
# neighbours, which no limit asks for: at global routing it buffered 13,632
# nets, filled the rows and overflowed the routes.
set repair_noise_cures 0
# The top's own cells take about a ninth of its core, the rest being the banks,
# so setup repair may spend area more freely than the block's. At its default
# price it stopped with the issue choice 77.5 ps short after routing and left
# the ECO stage no step worth its area (run t46).
set repair_area_per_period 20
set rc_script flow/rc_8_banks.tcl
# Repair puts the buffers of a port stage's long wires into its strip, and the
# east zone's strips are narrow, so every strip starts deeper than the block's.
set port_strip_depth 8.0
