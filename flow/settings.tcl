# design and run
set design [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : "atsss"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set report_dir $flow_dir/reports
if {[info exists ::env(NUM_BANKS)]} {
  set num_banks $::env(NUM_BANKS)
} else {
  set rtl_top [open rtl/atsss.v]
  regexp {parameter NUM_BANKS = ([0-9]+)} [read $rtl_top] -> num_banks
  close $rtl_top
}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
set rtl_dir rtl
set synth_netlist $flow_dir/1_synth.v
set sdc_file constraints/atsss_flow.sdc
set floorplan_database $flow_dir/2_floorplan.odb
set place_database $flow_dir/3_place.odb
set place_def $flow_dir/3_place.def

# kit
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_masters {fakeregfile_128x64 fakeram_256x64 fakeram_256x128}

# The register file's abstract leaves M4 open between its pins and its
# obstruction, and its supply rails end 24 nm behind the pins, closer than the
# rails' wide-metal spacing. The router then breaks that spacing at every pin
# beside a rail. A copy in the run folder takes the M4 obstruction out to the
# pin edge, as the kit's SRAM abstracts have it.
set macro_lefs {}
file mkdir $flow_dir/macros
foreach master $macro_masters {
  set lef $platform_dir/lef/$master.lef
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set obstruction [string first "\n  OBS" $text]
  set tail [string range $text $obstruction end]
  if {$obstruction >= 0 && [regexp {LAYER M4 ;\s+RECT ([0-9.]+) } $tail -> left] && $left > 0} {
    regsub {(LAYER M4 ;\s+RECT )[0-9.]+ } $tail {\10 } tail
    set lef $flow_dir/macros/$master.lef
    set copy "[string range $text 0 [expr {$obstruction - 1}]]$tail"
    set current ""
    if {[file exists $lef]} {
      set channel [open $lef]
      set current [read $channel]
      close $channel
    }
    # written aside and renamed, so a session starting beside another never reads half a file
    if {$current ne $copy} {
      set channel [open $lef.[pid] w]
      puts -nonewline $channel $copy
      close $channel
      file rename -force $lef.[pid] $lef
    }
  }
  lappend macro_lefs $lef
}
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach master $macro_masters {
  lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}
set rc_script $platform_dir/setRC.tcl
set track_script $platform_dir/openRoad/make_tracks.tcl
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# floorplan
# The outline was sized at the RTL freeze, from 63 % utilization of its cells and
# macros at 2:1, and the specification's limits hold it since: later RTL keeps it.
set core_width 280.368
set core_height 140.400
set core_margin 1.08
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set macro_halo 2.0
# a register file's lowest pin lies beside its own bottom rail, so a stacked
# pair leaves a few tracks between them for the router to reach it from below
set stack_gap 0.48
set pin_channel 6.0
set bank_pitch_min 32.0
set revision_b_stretch 40.0
set east_zone_modules {atsss_tun_egress atsss_acc_ingress atsss_ahb_slave}
set east_zone_density 0.55
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14.0

# Macro orientations: MY turns the pins to the east edge, R0 keeps them west.
# Both path-metrics stacks face east, so that no channel of the west zone is
# faced by two pin edges.
set macro_orientation(metrics_west) MY
set macro_orientation(metrics_east) MY
set macro_orientation(slots) MY
set macro_orientation(live) R0
set macro_orientation(config) MY

# pins, placed from the pin map, on these layers by edge
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.544 10.8 1.0}
set m6_m7_cut_pitch {0.34 0.08}
# Each register file draws about 12 mA over 8 um of width, which a single M5
# strap of the core grid carried down to the M6 straps through two-cut vias.
# Straps of their own over every macro share that current out.
set macro_m5_strap {0.12 0.072 1.08 0.9}
set strap_clearance 0.3

# placement
set place_density 0.65
set place_options {}
# Port buffers are fast ones, because every port path is timed against a
# fixed outside budget and the buffer's delay comes straight off it.
set port_buffer_cell BUFx3_ASAP7_75t_SL

# port register strips by interface and edge
set port_strips {
  cls_* west
  n6_* west
  tun_* east
  acc_0_* east
  acc_1_* east
  prb_* north
  h* north
}
set port_strip_except {clk hclk rst_n hresetn}
# The tunnel egress as a whole would need a strip some 61 um deep, deeper than
# the reach allowed, and was then left loose with its output registers spread
# over the die. Its strip holds the port stage alone.
# The N6 egress goes whole into its strip in the west zone. Left loose, its
# skid buffers sat near the middle of the die, drew the release queues of banks
# 0 and 1 east over bank 2's column, and their slot reads and writes then
# crossed that column, which passes wires only in the band and on M6.
set port_strip_modules {n6_* atsss_n6_egress}
set port_strip_depth 2.0
set port_strip_margin 1.0
set port_strip_max_reach 60.0

# scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains_clk 16
set scan_chains_hclk 1
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_buffer BUFx12f_ASAP7_75t_R
set synchronizer_module atsss_sync

# reports
set worst_path_count 20

# a hardened level of the derivative replaces what is its own
if {$design ne "atsss"} {
  source flow/settings_$design.tcl
}
