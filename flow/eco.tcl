source flow/settings.tcl
source flow/settings_back.tcl
source flow/ports.tcl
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
read_db $route_database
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
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Extraction refuses a layout with shorts, which a route that did not close
# leaves. The ECO then starts from an extraction that keeps them, and says so.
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

# cells and their nets as routed
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $state
}

# timing on extracted wires, as routed
set timing_report $report_dir/5_1_eco_timing.rpt
file delete $timing_report
set parasitics [read_extraction $flow_dir/5_1_eco_before.spef]
# The port delays count from the register nearest the mean clock arrival. It is
# chosen again on the extracted clock wires, as finishing and sign-off choose it:
# chosen before extraction it read up to 10 ps of slack that they do not see.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_slack $timing_report "before the ECO, $parasitics, times in ps"

# Routing and extraction move the memories against the registers by up to some
# 20 ps, more than the tree stage can foretell. A memory that ends outside the
# window less the ECO's margin goes to the tap foretold nearest the target from
# the extracted arrivals: the tap's own, the wire to the buffer at the mean
# delay per micron of the memory taps, and the buffer's stage as routed. Only
# memories outside the window move, since a later memory clock takes hold time
# from the paths into the memory that the earlier stages padded. A tap takes
# one memory a pass, as each buffer loads it. The tap nets that lose or gain a
# buffer are routed again and extracted before the next pass.
set memory_report $report_dir/5_1_eco_memory_clock.rpt
file delete $memory_report
report_memory_window $block $memory_clock $corners $memory_skew_limit $memory_eco_margin \
  $memory_report "before the ECO, $parasitics, times in ps"
set register_pins [register_clock_pins $memory_clock]
set tap_nets [free_tree $block $memory_clock]
set reach [expr {$memory_tap_reach * [$block getDbUnitsPerMicron]}]
set memory_moves {}
for {set pass 1} {$pass <= $memory_eco_passes} {incr pass} {
  set window [memory_window $register_pins slow $memory_skew_limit $memory_eco_margin]
  set low [dict get $window low]
  set high [dict get $window high]
  set target [expr {min(max([dict get $window mean] - $memory_clock_advance, $low), $high)}]
  foreach net $tap_nets {
    set driver [$net getFirstOutput]
    set tap_arrival([$net getName]) [clock_arrival [iterm_pin $driver] slow]
    set tap_point([$net getName]) [box_centre [[$driver getInst] getBBox]]
  }
  set wire_delay 0.0
  set wire_length 0.0
  set late_or_early {}
  foreach iterm [memory_clock_pins $block] {
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set input [buffer_input $buffer]
    set tap [[$input getNet] getName]
    if {![info exists tap_arrival($tap)]} {
      error "eco: the memory clock buffer [$buffer getName] hangs on $tap, which is no net of the free tree"
    }
    # a hardened bank's clock counts with its own tree, as in the tree stage
    set arrival [expr {[clock_arrival [iterm_pin $iterm] slow] + [pin_insertion $iterm slow]}]
    set input_arrival [clock_arrival [iterm_pin $input] slow]
    set wire_delay [expr {$wire_delay + $input_arrival - $tap_arrival($tap)}]
    set wire_length [expr {$wire_length + [distance [box_centre [$buffer getBBox]] $tap_point($tap)]}]
    if {$arrival < $low || $arrival > $high} {
      lappend late_or_early [list $iterm $buffer $input $tap $arrival [expr {$arrival - $input_arrival}]]
    }
  }
  set rate [expr {$wire_length > 0 ? $wire_delay / $wire_length : 0.0}]
  set touched {}
  foreach entry $late_or_early {
    lassign $entry iterm buffer input tap arrival stage
    set point [box_centre [$buffer getBBox]]
    set best $tap
    set best_arrival $arrival
    set best_miss [expr {abs($arrival - $target) + 1000.0}]
    foreach net $tap_nets {
      set name [$net getName]
      if {$name eq $tap || [dict exists $touched $name] || [distance $point $tap_point($name)] > $reach} {
        continue
      }
      set foretold [expr {$tap_arrival($name) + $rate * [distance $point $tap_point($name)] + $stage}]
      set miss [expr {abs($foretold - $target)}]
      if {$foretold < $low || $foretold > $high} {
        set miss [expr {$miss + 1000.0}]
      }
      if {$miss < $best_miss} {
        set best $name
        set best_arrival $foretold
        set best_miss $miss
      }
    }
    if {$best eq $tap} {
      continue
    }
    lappend memory_moves [format "pass %d: %s from %s to %s, %.1f ps foretold %.1f ps (window %.1f to %.1f, target %.1f)" \
      $pass [get_full_name [iterm_pin $iterm]] $tap $best $arrival $best_arrival $low $high $target]
    $input disconnect
    $input connect [$block findNet $best]
    dict set touched $tap 1
    dict set touched $best 1
  }
  if {[dict size $touched] == 0} {
    break
  }
  global_route -start_incremental
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/5_1_eco_congestion.rpt
  detailed_route -output_drc $report_dir/5_1_eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_end_iter $route_end_iteration -verbose 1
  set parasitics [read_extraction $flow_dir/5_1_eco_before.spef]
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  array unset tap_arrival
  array unset tap_point
}
set report [open $memory_report a]
puts $report "memories moved to another tap: [llength $memory_moves]"
foreach move $memory_moves {
  puts $report "  $move"
}
close $report
report_memory_window $block $memory_clock $corners $memory_skew_limit $memory_eco_margin \
  $memory_report "after the memory taps, $parasitics, times in ps"
report_slack $timing_report "after [llength $memory_moves] memory tap moves, $parasitics, times in ps"
puts "eco: [llength $memory_moves] memory clock taps moved"
set before [cell_state $block]

# The clock tree stays as routed: its buffers and nets are kept from repair.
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
puts "eco: $clock_nets clock nets kept"

# Repair on the extracted wires, cells staying where they are. Hold repair
# mends only the ends under a small margin, the margin by which sign-off's
# timing has read below the flow's: padding every end, as the earlier stages
# do, brought some 1,700 delay cells to a block that already met hold.
set eco_hold_margin 3.0
global_route -start_incremental

# The buffer of each output port is fed from its register over a long wire. A
# single-drive inverter or buffer there slews slowly (167 ps into 15.5 fF on a
# tunnel output of run t36), and the flat timing of the top, whose port
# reference is a register near the mean of both levels, read such a path up to
# 20 ps later than this session does. Where the setting asks, these drivers
# take the x3 cell of their function and threshold voltage.
if {$eco_port_drivers} {
  set sized 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach buffer_pin [$net getITerms] {
      if {![$buffer_pin isOutputSignal]} {
        continue
      }
      foreach input [[$buffer_pin getInst] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$input getNet] getITerms] {
          set inst [$driver getInst]
          if {![$driver isOutputSignal] || [$inst isDoNotTouch]} {
            continue
          }
          if {![regexp {^(INV|BUF)x(1|2)_(ASAP7_75t_(SL|L|R))$} [[$inst getMaster] getName] -> function drive stem]} {
            continue
          }
          set larger [[ord::get_db] findMaster ${function}x3_$stem]
          if {$larger ne "NULL"} {
            $inst swapMaster $larger
            incr sized
          }
        }
      }
    }
  }
  puts "eco: $sized drivers of output port buffers sized to x3"
}

repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent -skip_cell_moves
set_dont_use [get_lib_cells $hold_cells]
# the delay cells drive weakly, so slew and load are repaired behind them
repair_design
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent -skip_cell_moves
# Setup repair leaves the delay cells alone, since they are barred from it, and
# stops short on the port paths, where a delay cell that hold repair put in at an
# earlier stage can sit on the setup path of another branch. Each cell on a path
# under the margin at SS takes the SLVT cell of the same function and footprint,
# so no wire moves, and is put back where hold through it falls below the ECO's
# hold margin at either corner. The margin covers the extraction after fill, which
# read up to 3.8 ps below the ECO's own in a trial on the timeout fix's RTL.
# The margin is a setting (eco_setup_margin).
set swapped {}

# A clock gate whose enable misses setup takes the SLVT cell of its size, whose
# setup time is about 18 ps shorter at SS. It sits on the tree, so the swap is
# kept only where the worst setup and hold of the whole block do not get worse.
foreach inst [$block getInsts] {
  if {![regexp {^(ICG.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} {
    continue
  }
  set enable [get_pins -quiet [$inst getName]/ENA]
  if {$enable eq "" || [get_property $enable slack_max] >= $eco_setup_margin} {
    continue
  }
  set faster [[ord::get_db] findMaster ${stem}SL]
  if {$faster eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $faster
  set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "eco: [$inst getName] [$master getName] to [$faster getName], worst setup $setup_before to $setup_after ps, hold $hold_before to $hold_after ps"
  if {$setup_after < $setup_before || $hold_after < min($hold_before, $eco_hold_margin)} {
    $inst swapMaster $master
  } else {
    lappend swapped [$inst getName]
  }
  $inst setDoNotTouch $kept
}
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -slack_max $eco_setup_margin -sort_by_slack]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set master [$inst getMaster]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
      continue
    }
    set faster [[ord::get_db] findMaster ${stem}SL]
    if {$faster eq "NULL"} {
      continue
    }
    set pin_name [get_full_name $pin]
    set setup_before [get_property [get_pins $pin_name] slack_max]
    $inst swapMaster $faster
    set hold [get_property [get_pins $pin_name] slack_min]
    set setup [get_property [get_pins $pin_name] slack_max]
    if {$hold < $eco_hold_margin || $setup <= $setup_before} {
      $inst swapMaster $master
    } else {
      lappend swapped [$inst getName]
    }
  }
}
puts "eco: [llength $swapped] cells on setup paths swapped to SLVT: $swapped"

puts "eco: [mend_port_buffers $block $port_buffer_cell] port buffers put back"

# Only new and resized cells are placed; every other cell is locked. Only the
# cells locked here are released after: the taps come locked from the tree
# stage, and released they were moved by the repair on the extracted wires
# below, 9.5 um off their rows' ends in the block (layout of commit 12c6ecf).
set after [cell_state $block]
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# the wires of every net whose pins changed or moved go, and are routed again
set after [cell_state $block]
set touched {}
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    foreach net [lindex $state 2] {
      dict set touched $net 1
    }
  }
}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    foreach net [lindex $state 2] {
      dict set touched $net 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [llength $changed] new or resized cells, $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/5_1_eco_congestion.rpt

detailed_route -output_drc $report_dir/5_1_eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter $route_end_iteration -verbose 1

# Rounds of repair on the extracted wires, each routed and extracted again and
# taken back where it made things worse, where the design's settings ask for
# them. The command is the installed router's own, in a hook among the tools.
if {$eco_routed_rounds > 0} {
  if {![file exists tools/routed_repair.tcl]} {
    error "eco: eco_routed_rounds is $eco_routed_rounds, but tools/routed_repair.tcl is missing"
  }
  source tools/routed_repair.tcl
  puts "eco: $eco_routed_rounds rounds of repair on the extracted wires"
}
set violations [count_violations $report_dir/5_1_eco_drc.rpt]
set antennas [check_antennas -report_file $report_dir/5_1_eco_antennas.rpt]
set unbuffered [report_port_buffers $block $report_dir/5_1_eco_ports.rpt "after the ECO"]

# written before extraction, which drops the router's patches
write_db $eco_database

set parasitics [read_extraction $flow_dir/5_1_eco.spef]
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set report [open $timing_report a]
puts $report "after the ECO: [llength $changed] new or resized cells, $rerouted nets rerouted"
puts $report "router violations: $violations"
puts $report "nets over the antenna rules: $antennas"
puts $report "ports without a buffer: $unbuffered"
close $report
report_slack $timing_report "after the ECO, $parasitics, times in ps"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count $worst_path_count -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count $worst_path_count -fields {slew cap fanout} -digits 1 >> $timing_report
puts "eco: $violations router violations, $antennas antenna violations"

# The memories must stand inside the window at both corners as routed and
# extracted, with the margin left for what finishing moves.
set outside [report_memory_window $block $memory_clock $corners $memory_skew_limit $memory_final_margin \
  $memory_report "after the ECO, $parasitics, times in ps"]
if {[llength $outside] > 0} {
  error "eco: [llength $outside] memory clock pins outside the window less $memory_final_margin ps: [join $outside {, }] (see 5_1_eco_memory_clock.rpt)"
}
