# stage files
set cts_database $flow_dir/4_cts.odb
set route_database $flow_dir/5_route.odb
set eco_database $flow_dir/5_1_eco.odb
set final_database $flow_dir/6_final.odb
set final_def $flow_dir/6_final.def
set final_netlist $flow_dir/6_final.v
set final_spef $flow_dir/6_final.spef
set final_gds $flow_dir/6_final.gds

# timing corners, the macros keep their single view in both
set corners {slow fast}
set fast_libs {}
foreach lib $slow_libs {
  lappend fast_libs [string map {_SS_ _FF_} $lib]
}
set corner_libs(slow) $slow_libs
set corner_libs(fast) $fast_libs
set extraction_rules $platform_dir/rcx_patterns.rules

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_skew_limit 25.0
set memory_clock clk
set memory_clock_buffer BUFx12f_ASAP7_75t_L
set memory_clock_advance 10.0
# Only the long M6 and M7 runs are wide. A wide M5 drop lands its via on the
# memory's pin edge and overlaps the memory's M4 obstruction, so the short
# hops on M4 and M5 next to the pin keep the default width.
set memory_clock_width {M6:M7 0.16}
set memory_clock_spacing {M6:M7 0.072}
set memory_tap_reach 120.0
set memory_tap_passes 3
# The specification's skew limit counts the memories' clock pins. The tree
# stage leaves a margin for what routing and extraction move, the ECO stage
# moves a memory to another tap inside its own margin on the extracted wires,
# and stops where one ends under the last margin.
set memory_skew_limit 60.0
set memory_window_margin 5.0
set memory_eco_margin 4.0
set memory_final_margin 2.0
set memory_eco_passes 2

# A clock subtree of their own at the tree stage for the registers named here
# (flow/register_cluster.tcl); none in the block or the bank.
set cluster_registers {}
set cluster_buffer BUFx12f_ASAP7_75t_L
set cluster_leaf_size 32
set cluster_tap_trials 16

# timing repair
set setup_margin 0.0
set eco_port_drivers 0
set hold_margin 10.0
set hold_buffer_percent 30
set hold_cells {HB*_ASAP7_75t_*}

# setup margin of the ECO stage's swaps to SLVT on the paths under it at SS:
# the extraction after fill read up to 3.8 ps below the ECO's own in a trial on
# the timeout fix's RTL
set eco_setup_margin 8.0

# rounds of repair on the extracted wires at the end of the ECO stage, each
# routed and extracted again: one in the block, where the ECO's own repair left
# a clock gate's enable in bank 2 at -0.3 ps at SS (layout of commit e89b9c1),
# none in the bank
set eco_routed_rounds [expr {$design eq "atsss" ? 1 : 0}]

# routing
set route_adjustment 0.25
# Nearly all of the overflow is horizontal, in the bands between each bank's
# configuration and slot macros and over the configuration macros, and every
# crowded gcell still has free tracks, so the horizontal M4 and M6 keep less
# in reserve than the default.
set route_layer_adjustments {M2 0.5 M3 0.3 M4 0.1 M6 0.1}
set route_congestion_iterations 50
set route_end_iteration 64
# the kit has no antenna rules and no diode cell
set diode_cell ""
set antenna_margin 10

# Fill goes in after routing, so it is plain filler: decap cells carry metal
# that can break spacing to wires the router has already drawn.
set filler_cells {}
foreach tag $vt_tags {
  foreach master {FILLERxp5 FILLER} {
    lappend filler_cells ${master}_ASAP7_75t_$tag
  }
}
set physical_only_patterns {TAPCELL* FILLER* DECAP*}
set cell_gds {}
foreach tag $vt_tags {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set layer_map_file $platform_dir/KLayout/asap7.lyt
set gds_dbu 0.00025

if {$design ne "atsss"} {
  source flow/settings_back_$design.tcl
}
