set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
set platform_dir $::env(PLATFORM_DIR)
file mkdir $report_dir
set_thread_count $::env(THREADS)

source tools/libraries.tcl

# DFFHQx4 has no scan twin; scan flops come from the scan step, and latches are never used
set_dont_use [concat {DFFHQx4_* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*} $::env(SYNTH_DONT_USE)]

# wires
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef -library $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef -library $platform_dir/lef/$macro.lef
}
flow_source $platform_dir/setRC.tcl

# the leakiest twin of a cell counts as half again as large, so SLVT goes only where timing needs it
set_layout_estimate -figures {leak_price 0.5}

# a hardened block inside the top is read from its own Liberty view
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "atsss"}]
set blackboxes {}
if {[info exists ::env(SYNTH_BLOCKS)]} {
  foreach block $::env(SYNTH_BLOCKS) {
    lappend blackboxes -blackbox $block
  }
}
if {[info exists ::env(SYNTH_BLOCK_LIBERTY)] && $::env(SYNTH_BLOCK_LIBERTY) ne ""} {
  read_liberty {*}$::env(SYNTH_BLOCK_LIBERTY)
}
read_rtl -top $top {*}$blackboxes {*}$parameters {*}$sources

# registers stay as written, by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# an always-enabled clock gate would otherwise be dropped
set_dont_touch [get_cells -hierarchical *.gate_cell]

synthesize -effort $::env(SYNTH_EFFORT) -stages $flow_dir/1_synth_stages

report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_estimate -path_count 20 > $report_dir/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $report_dir/synth_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/synth_electrical.txt
write_register_record -flat $report_dir/synth_registers.tsv
write_netlist $flow_dir/1_synth.v
