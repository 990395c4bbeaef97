# the top level above eight hardened banks
set num_banks 8
set sdc_file constraints/atsss_8_banks_flow.sdc
set bank_master atsss_bank
set bank_lef [expr {[info exists ::env(TOP_BANK_LEF)] ? $::env(TOP_BANK_LEF) : "build/bank/handoff/atsss_bank.lef"}]
set bank_liberty [expr {[info exists ::env(TOP_BANK_LIBERTY)] ? $::env(TOP_BANK_LIBERTY) : ""}]
set pin_map_source doc/pins_revision_a.csv
set pin_map_top [expr {[info exists ::env(TOP_PIN_MAP)] ? $::env(TOP_PIN_MAP) : "doc/pins_8_banks.csv"}]

# outline
# The bank's synthesized cells and macros, which the top counts eight times
# beside its own at the starting utilization.
set bank_synth_area 4927.6
set target_utilization 0.63
set aspect_ratio 2.0

# arrangement
# Banks go in two rows of four, the north row mirrored so that both rows face
# the channel with their pin edges. A column holds an even and an odd bank, so
# that every cut carries releases of both N6 lanes alike.
set bank_columns 4
set bank_orientation(south) R0
set bank_orientation(north) MX
set bank_halo 0.5
set west_zone_min 24.0
set east_zone_min 12.0
# the east units also reach into the channel's east end, so their zone alone
# is held to a little more than the block's 55 %
set east_zone_density 0.60
set bank_gap_min 1.08

# power grid over the banks, which keep theirs at or below M5
set bank_pdn_layers {M5 M6}
set channel_signal_layers {M2 M4 M6}
set over_bank_layers {M6}
