source flow/settings.tcl
source flow/settings_back.tcl
source flow/ports.tcl
set_thread_count $threads

set revision_dir $flow_dir/revision_b
set revision_reports $revision_dir/reports
file mkdir $revision_reports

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
read_db $final_database
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Revision B's pin map may differ from revision A's only in the moved interface.
source flow/pin_map.tcl
set moved_pattern acc_1_*
set pin_rows [read_pin_map $pin_map_b]
check_pin_map $block $pin_rows $pin_map_b
set revision_a_rows [read_pin_map $pin_map_a]
set differing {}
dict for {port row} $pin_rows {
  if {![string match $moved_pattern $port] && (![dict exists $revision_a_rows $port] || [dict get $revision_a_rows $port] ne $row)} {
    lappend differing $port
  }
}
if {[llength $differing] > 0} {
  error "pin map $pin_map_b differs from $pin_map_a outside $moved_pattern, in [llength $differing] of its rows: [join [lrange $differing 0 9] {, }]"
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc is_physical {master_name} {
  foreach pattern $::physical_only_patterns {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# cells and their nets, fill and taps aside
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical [$master getName]]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set state [$inst getName] [list [$master getName] [$inst getLocation] $nets]
  }
  return $state
}

# every clock net with its driver's name, master and place, and its sinks
proc clock_tree {block} {
  set tree [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver [list $pin [[$inst getMaster] getName] [$inst getLocation]]
      } else {
        lappend sinks $pin
      }
    }
    dict set tree [$net getName] [list $driver [lsort $sinks]]
  }
  return $tree
}

# Extraction refuses a layout with shorts, which a route that did not close
# leaves. Timing then rests on an extraction that keeps them, and says so.
proc read_extraction {spef} {
  set note "extracted parasitics read at each corner"
  if {[catch {extract_parasitics -ext_model_file $::extraction_rules} message]} {
    extract_parasitics -ext_model_file $::extraction_rules -allow_connection_faults
    set note "extracted parasitics read at each corner, with the faults of the layout kept ($message)"
  }
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  return $note
}

proc report_slack {file title} {
  set report [open $file a]
  puts $report $title
  close $report
  foreach corner $::corners {
    set report [open $file a]
    puts $report "corner $corner"
    close $report
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1 >> $file
  }
  report_wns -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
}

proc count_violations {file} {
  set count 0
  if {[file exists $file]} {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

# Cells whose state differs from the last round lose their wires, with every
# net they touch. Unchanged cells, taps among them, stay locked while the
# others are legalized.
proc legalize_changed {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set changed [expr {![$master isBlock] && ![is_physical [$master getName]] && (![dict exists $before $name] \
      || [lrange [dict get $before $name] 0 1] ne [list [$master getName] [$inst getLocation]])}]
    if {!$changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
proc destroy_touched {block before extra_nets} {
  set after [cell_state $block]
  set touched [dict create]
  foreach name $extra_nets {
    dict set touched $name 1
  }
  foreach {first second} [list $before $after $after $before] {
    dict for {name state} $first {
      if {![dict exists $second $name] || [dict get $second $name] ne $state} {
        foreach net [lindex $state 2] {
          dict set touched $net 1
        }
      }
    }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

proc route_detail {drc_file} {
  detailed_route -output_drc $drc_file \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer [lindex [split $::signal_layers -] 1] \
    -droute_end_iter $::route_end_iteration -verbose 1
  return [count_violations $drc_file]
}

# The clock tree is frozen: its nets and drivers are kept from repair.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  incr clock_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
puts "revision b: $clock_nets clock nets kept"
set tree_before [clock_tree $block]

remove_fillers
set start [cell_state $block]
set standard_cells [dict size $start]

# moved pins from the pin map, each port buffer to the row under its pin
set core [$block getCoreArea]
set count 0
set port_nets {}
set buffers {}
global_route -start_incremental
dict for {port row} $pin_rows {
  if {![string match $moved_pattern $port]} {
    continue
  }
  place_pin_row $block $port $row
  incr count
  set x [lindex $row 3]
  set net [[$block findBTerm $port] getNet]
  lappend port_nets [$net getName]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![is_port_buffer $buffer]} {
      continue
    }
    lappend buffers $buffer
    set region [$buffer getRegion]
    if {$region ne "NULL"} {
      $region removeInst $buffer
    }
    $buffer setLocation [expr {round($x * $dbu)}] [$core yMin]
  }
}
puts "revision b: $count pins placed from $pin_map_b, [llength $buffers] port buffers moved"

# port buffers into the rows along the south edge
legalize_changed $block $start
check_placement
set destroyed [destroy_touched $block $start $port_nets]
global_route -end_incremental -congestion_report_file $revision_reports/congestion_move.rpt
set violations [route_detail $revision_reports/drc_move.rpt]
puts "revision b: $destroyed nets rerouted after the move, $violations router violations"

set timing_report $revision_reports/timing.rpt
file delete $timing_report
set parasitics [read_extraction $revision_dir/moved.spef]
report_slack $timing_report "after the pin move, $parasitics, times in ps"

# Repair on the extracted wires with cells staying where they are. Clock tree
# changes and cell moves are both left out of setup repair, and hold repair
# mends only the ends under the margin that the revision-A ECO used.
set eco_hold_margin 3.0
set after_move [cell_state $block]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent -skip_cell_moves
set_dont_use [get_lib_cells $hold_cells]
repair_design
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent -skip_cell_moves
puts "revision b: [mend_port_buffers $block $port_buffer_cell] port buffers put back"
legalize_changed $block $after_move
check_placement
global_connect
set destroyed [destroy_touched $block $after_move {}]
global_route -end_incremental -congestion_report_file $revision_reports/congestion_repair.rpt
set violations [route_detail $revision_reports/drc.rpt]
set antennas [check_antennas -report_file $revision_reports/antennas.rpt]
set unbuffered [report_port_buffers $block $revision_reports/ports.rpt "revision B"]
puts "revision b: $destroyed nets rerouted after repair, $violations router violations, $antennas antenna violations"

# changed cells against revision A, fill and taps aside
set final [cell_state $block]
set added 0
set resized 0
set relocated 0
set removed 0
dict for {name state} $final {
  if {![dict exists $start $name]} {
    incr added
  } elseif {[lindex [dict get $start $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[lindex [dict get $start $name] 1] ne [lindex $state 1]} {
    incr relocated
  }
}
dict for {name state} $start {
  if {![dict exists $final $name]} {
    incr removed
  }
}
set changed [expr {$added + $removed + $resized + $relocated}]
set share [expr {100.0 * $changed / $standard_cells}]

# clock tree against revision A
set tree_after [clock_tree $block]
set tree_changes {}
dict for {name entry} $tree_before {
  if {![dict exists $tree_after $name]} {
    lappend tree_changes "$name removed"
  } elseif {[dict get $tree_after $name] ne $entry} {
    lappend tree_changes "$name changed"
  }
}
dict for {name entry} $tree_after {
  if {![dict exists $tree_before $name]} {
    lappend tree_changes "$name added"
  }
}

# fill, then the outputs, written before extraction
filler_placement $filler_cells
global_connect
check_placement -report_file_name $revision_reports/placement.rpt
set final_database $revision_dir/6_final.odb
set final_def $revision_dir/6_final.def
set final_netlist $revision_dir/6_final.v
set final_spef $revision_dir/6_final.spef
set final_gds $revision_dir/6_final.gds
write_db $final_database
write_def $final_def
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[is_physical [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $final_netlist

# GDS from the DEF with the kit's layer map, the memories as empty cells
set channel [open $layer_map_file]
set technology [read $channel]
close $channel
if {![regexp {<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>} $technology -> layer_map]} {
  error "no LEF/DEF layer map in $layer_map_file"
}
set layer_map [string map {' "" ; " // "} $layer_map]
exec strm2gds -id $gds_dbu --lefdef-no-implicit-lef \
  --lefdef-lefs [join [concat [list $tech_lef] $cell_lefs $macro_lefs] ,] \
  --lefdef-lef-layouts [join $cell_gds ,] --lefdef-macro-resolution-mode 2 \
  -im $layer_map $final_def $final_gds >@ stdout 2>@ stderr

# timing on the final wires, with the port budgets taken again from the
# clock arrivals on those wires
set parasitics [read_extraction $final_spef]
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set report [open $timing_report a]
puts $report "revision B: $changed of $standard_cells standard cells changed ([format %.2f $share] %): $added added, $removed removed, $resized resized, $relocated moved"
puts $report "clock tree: [dict size $tree_after] clock nets, [llength $tree_changes] differ from revision A [lrange $tree_changes 0 4]"
puts $report "router violations: $violations"
puts $report "nets over the antenna rules: $antennas"
puts $report "ports without a buffer: $unbuffered"
close $report
report_slack $timing_report "revision B final, $parasitics, times in ps"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count $worst_path_count -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count $worst_path_count -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min_max -from [get_ports -filter "direction == input" $moved_pattern] -digits 1 >> $timing_report
report_checks -path_delay min_max -to [get_ports -filter "direction == output" $moved_pattern] -digits 1 >> $timing_report
puts [format "revision b: %d changed cells of %d (%.2f %%), %d clock nets differ, %d router violations, %d antenna violations" \
  $changed $standard_cells $share [llength $tree_changes] $violations $antennas]
