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
set east_zone_min 10.0
# the east units also reach into the channel's east end, which counts with
# their zone at the block's density
set east_zone_density 0.55
# The gaps carry no bus and hold no rows, so the columns stand one grid step
# apart and the east zone keeps the width.
set bank_gap_min 0.192
# Rows stop at the bank's halo, not the register files' 2 um, since the bank
# has no pin on its sides and the channel and the east zone need every row.
# The east zone's rows are narrower than the block's minimum, and are kept,
# since the end caps that tap insertion puts at both ends are tap cells.
set top_row_min_width 8.0

# power grid over the banks, which keep theirs at or below M5
set bank_pdn_layers {M5 M6}
set channel_signal_layers {M2 M4 M6}
set over_bank_layers {M6}

# placement
set rc_script flow/rc_8_banks.tcl
# Repair puts the buffers of a port stage's long wires into its strip, and the
# east zone's strips are narrow, so every strip starts deeper than the block's.
set port_strip_depth 8.0
