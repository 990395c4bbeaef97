source flow/settings.tcl
source flow/settings_back.tcl
source flow/memory_clock.tcl
set_thread_count $threads
file mkdir $report_dir

# libraries at both corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $cts_database
set ::clock_tree_built 1
read_sdc $sdc_file
# repair options that only the installed router takes come from a hook among the tools
if {[file exists tools/repair_options.tcl]} {
  source tools/repair_options.tcl
}
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# Overflow of the global routes over the adjusted capacity, summed from the
# router's congestion report into a coarse map of the die, north on top.
proc congestion_map {report_file map_file columns rows} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set total 0
  set edges 0
  set overflow 0
  # the router writes no report where no gcell edge is over capacity
  set channel [open [expr {[file exists $report_file] ? $report_file : "/dev/null"}]]
  while {[gets $channel line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> overflow]} {
      continue
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\)} $line -> x y]} {
      set column [expr {min($columns - 1, int($x / $width * $columns))}]
      set row [expr {min($rows - 1, int($y / $height * $rows))}]
      set key $column,$row
      set bins($key) [expr {([info exists bins($key)] ? $bins($key) : 0) + $overflow}]
      incr total $overflow
      incr edges
    }
  }
  close $channel
  set largest 1
  foreach key [array names bins] {
    set largest [expr {max($largest, $bins($key))}]
  }
  set map [open $map_file w]
  puts $map "congestion report: $total tracks over the adjusted capacity on $edges gcells"
  puts $map [format "die %.1f x %.1f um in %d x %d bins, 0-9 of the largest bin (%d tracks), . for none" $width $height $columns $rows $largest]
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set text ""
    for {set column 0} {$column < $columns} {incr column} {
      if {[info exists bins($column,$row)]} {
        append text [expr {min(9, int(10.0 * $bins($column,$row) / $largest))}]
      } else {
        append text .
      }
    }
    puts $map $text
  }
  close $map
  return $total
}

# global route
file delete $report_dir/5_global_route_congestion.rpt
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $report_dir/5_global_route_congestion.rpt

# repair on the global routes, the port budgets taken again on their wires
estimate_parasitics -global_routing
read_sdc $sdc_file
set_propagated_clock [all_clocks]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# The kit's bar on the xp cells also takes the HB delay cells, which mend
# hold with fewer cells and less area than buffers: hold repair gets them.
# They drive weakly, so slew and load are repaired once more behind them,
# and the few ends that this costs hold get plain buffers.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]
repair_design
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
file delete $report_dir/5_global_route_congestion.rpt
global_route -end_incremental -congestion_report_file $report_dir/5_global_route_congestion.rpt
set overflow [congestion_map $report_dir/5_global_route_congestion.rpt $report_dir/5_congestion_map.rpt 80 20]

# antennas
set antennas [check_antennas -report_file $report_dir/5_global_route_antennas.rpt]
if {$antennas > 0} {
  if {$diode_cell eq ""} {
    error "$antennas nets break the antenna rules and the kit has no diode cell"
  }
  global_route -start_incremental
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_placement
  check_placement
  global_route -end_incremental
}
estimate_parasitics -global_routing

set timing_report $report_dir/5_global_route_timing.rpt
set report [open $timing_report w]
puts $report "after repair on the global routes, global route parasitics, times in ps"
puts $report "congestion report: $overflow tracks over the adjusted capacity"
puts $report "nets over the antenna rules: $antennas"
close $report
report_wns -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -min -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count $worst_path_count -fields {slew cap fanout} -digits 1 >> $timing_report

# memories in the clock window, reported here and mended by the ECO stage
set memory_report $report_dir/5_route_memory_clock.rpt
file delete $memory_report
report_memory_window [ord::get_db_block] $memory_clock $corners $memory_skew_limit $memory_eco_margin \
  $memory_report "after the global route, global route parasitics, times in ps"

# detailed route
detailed_route -output_drc $report_dir/5_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter $route_end_iteration -verbose 1
set antennas [check_antennas -report_file $report_dir/5_route_antennas.rpt]
set violations 0
set channel [open $report_dir/5_route_drc.rpt]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $channel

write_db $route_database

# Extraction refuses a layout with opens or shorts, which a route that did not
# close leaves; the figures then come from the global routes and say so.
if {[catch {extract_parasitics -ext_model_file $extraction_rules} message]} {
  set parasitics "global route estimates, since extraction refused: $message"
  estimate_parasitics -global_routing
} else {
  # the timer takes an extraction only through a SPEF, read at each corner
  set parasitics "extracted parasitics read at each corner"
  write_spef $flow_dir/5_route.spef
  foreach corner $corners {
    read_spef -corner $corner $flow_dir/5_route.spef
  }
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set timing_report $report_dir/5_route_timing.rpt
set report [open $timing_report w]
puts $report "after detailed route, $parasitics, times in ps"
puts $report "router violations: $violations"
puts $report "nets over the antenna rules: $antennas"
close $report
foreach corner $corners {
  set report [open $timing_report a]
  puts $report "corner $corner"
  close $report
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1 >> $timing_report
}
report_wns -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_tns -min -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count $worst_path_count -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count $worst_path_count -fields {slew cap fanout} -digits 1 >> $timing_report
report_memory_window [ord::get_db_block] $memory_clock $corners $memory_skew_limit $memory_eco_margin \
  $memory_report "after detailed route, $parasitics, times in ps"
puts "route: $violations router violations, $antennas antenna violations"
