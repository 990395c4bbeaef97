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
read_db $place_database
read_sdc $sdc_file
# repair options that only the installed router takes come from a hook among the tools
if {[file exists tools/repair_options.tcl]} {
  source tools/repair_options.tcl
}
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The tree builder would put the memories on a tree of their own and clock them
# far from their registers, so their clock pins are taken off until it is done.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set port [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
    if {[llength $port] == 0 || ![get_property [lindex $port 0] is_clock]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
    lappend macro_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins held back"

# register trees of clk and hclk from their pins
# options that only the installed tree builder takes come from a hook among the tools
set tree_options {}
if {[file exists tools/tree_options.tcl]} {
  source tools/tree_options.tcl
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options
set_propagated_clock [all_clocks]

# a subtree of its own for a loop of registers, only where the settings name
# registers for it, before the memories take their taps against the registers
if {[llength $cluster_registers] > 0} {
  global_connect
  source flow/register_cluster.tcl
}

# Each memory clock pin gets a buffer of its own in the nearest rows, and so
# does each hardened bank's, whose arrival counts with the bank's own
# insertion added, so that the bank's registers land among the top's. The
# clock pins of the north memories lie at the far end of their pin channels,
# so these wires are long and drawn wide. Each buffer is fed from the tree net
# whose arrival, with the delay of buffer and wire as timed, brings the memory
# nearest the mean arrival of the registers less a small advance for hold,
# inside the window that the registers leave under the skew limit.
foreach net [free_tree $block $memory_clock] {
  set tap_driver([$net getName]) [$net getFirstOutput]
  set tap_point([$net getName]) [box_centre [[$tap_driver([$net getName]) getInst] getBBox]]
}
if {[array size tap_driver] == 0} {
  error "the $memory_clock tree has no buffer"
}
create_ndr -name memory_clock -width $memory_clock_width -spacing $memory_clock_spacing
set memory_buffers {}
foreach entry $macro_clock_pins {
  lassign $entry iterm old_net
  set name "memory_clock_[expr {[llength $memory_buffers] + 1}]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer getFirstOutput] connect $net
  $iterm connect $net
  assign_ndr -ndr memory_clock -net [$net getName]
  set pin_point [box_centre [$iterm getBBox]]
  $buffer setLocation [expr {[lindex $pin_point 0] - [[$buffer getMaster] getWidth]}] [lindex $pin_point 1]
  $buffer setPlacementStatus PLACED
  lappend memory_buffers $buffer
  set memory_pin($name) $iterm

  # start from the nearest tap
  set best ""
  foreach tap [array names tap_point] {
    set length [distance $pin_point $tap_point($tap)]
    if {$best eq "" || $length < $best_length} {
      set best $tap
      set best_length $length
    }
  }
  [buffer_input $buffer] connect [$block findNet $best]
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
set register_pins [register_clock_pins $memory_clock]

# Each pass times every memory on its tap, then moves it to the tap that is
# foretold to bring it nearest the target: the tap's arrival, the wire to the
# buffer at the mean delay per micron seen so far, and the buffer's own stage.
# Taps already timed count by what was timed. The window is taken again each
# pass, since the memories load the taps. Each memory ends on the best tap
# inside the window.
set reach [expr {$memory_tap_reach * [$block getDbUnitsPerMicron]}]
for {set pass 0} {$pass <= $memory_tap_passes} {incr pass} {
  set window [memory_window $register_pins slow $memory_skew_limit $memory_window_margin]
  set low [dict get $window low]
  set high [dict get $window high]
  if {$low > $high} {
    error [format "cts: the registers of %s spread over %.1f ps and leave the memories no window under %.0f ps with %.1f ps margin" \
      $memory_clock [expr {[dict get $window latest] - [dict get $window earliest]}] $memory_skew_limit $memory_window_margin]
  }
  set memory_target [expr {min(max([dict get $window mean] - $memory_clock_advance, $low), $high)}]
  set wire_delay 0.0
  set wire_length 0.0
  foreach buffer $memory_buffers {
    set name [$buffer getName]
    set input [buffer_input $buffer]
    set tap [[$input getNet] getName]
    set buffer_point($name) [box_centre [$buffer getBBox]]
    set arrival [expr {[clock_arrival [iterm_pin $memory_pin($name)] slow] + [pin_insertion $memory_pin($name) slow]}]
    set input_arrival [expr {[clock_arrival [iterm_pin $input] slow] + [pin_insertion $memory_pin($name) slow]}]
    set tap_arrival($tap) [clock_arrival [iterm_pin $tap_driver($tap)] slow]
    dict set timed($name) $tap $arrival
    set stage($name) [expr {$arrival - $input_arrival}]
    set wire_delay [expr {$wire_delay + $input_arrival - $tap_arrival($tap)}]
    set wire_length [expr {$wire_length + [distance $buffer_point($name) $tap_point($tap)]}]
  }
  set rate [expr {$wire_length > 0 ? $wire_delay / $wire_length : 0.0}]
  foreach buffer $memory_buffers {
    set name [$buffer getName]
    set input [buffer_input $buffer]
    set best ""
    foreach tap [array names tap_driver] {
      if {[dict exists $timed($name) $tap]} {
        set arrival [dict get $timed($name) $tap]
      } elseif {$pass < $memory_tap_passes && [distance $buffer_point($name) $tap_point($tap)] <= $reach} {
        if {![info exists tap_arrival($tap)]} {
          set tap_arrival($tap) [clock_arrival [iterm_pin $tap_driver($tap)] slow]
        }
        set arrival [expr {$tap_arrival($tap) + $rate * [distance $buffer_point($name) $tap_point($tap)] + $stage($name) + [pin_insertion $memory_pin($name) slow]}]
      } else {
        continue
      }
      # a tap inside the window always wins over one outside it
      set miss [expr {abs($arrival - $memory_target)}]
      if {$arrival < $low || $arrival > $high} {
        set miss [expr {$miss + 1000.0}]
      }
      if {$best eq "" || $miss < $best_miss} {
        set best $tap
        set best_miss $miss
      }
    }
    if {$best ne [[$input getNet] getName]} {
      $input disconnect
      $input connect [$block findNet $best]
    }
  }
  array unset tap_arrival
  estimate_parasitics -placement
}

# At a top with hardened banks, a bank's clock pin needs a tap near the root,
# far from the pin, where the foretold wire delay is rough. Each memory and
# bank there tries the few taps foretold nearest the target and the nearest
# early ones in turn, timed, and keeps the one timed nearest, where an early
# tap counts by what is left after clock buffers in series. The block keeps
# the taps of the passes above.
if {[info exists bank_master]} {
  set bank_trials 12
  set bank_delay_step 15.0
  set bank_delay_limit 6
  # The root buffer's own net is left out: eight bank buffers on it moved every
  # register of the tree 45 ps later, after the first banks had taken their taps.
  set root_tap [lindex [free_tree $block $memory_clock] 0]
  foreach buffer $memory_buffers {
    set name [$buffer getName]
    set window [memory_window $register_pins slow $memory_skew_limit $memory_window_margin]
    set target [expr {min(max([dict get $window mean] - $memory_clock_advance, [dict get $window low]), [dict get $window high])}]
    set input [buffer_input $buffer]
    set insertion [pin_insertion $memory_pin($name) slow]
    set foretold {}
    foreach tap [array names tap_driver] {
      if {$tap eq [$root_tap getName]} {
        continue
      }
      set arrival [expr {[clock_arrival [iterm_pin $tap_driver($tap)] slow] + $rate * [distance $buffer_point($name) $tap_point($tap)] + $stage($name) + $insertion}]
      lappend foretold [list $tap [expr {abs($arrival - $target)}]]
    }
    set candidates [lmap entry [lrange [lsort -real -index 1 $foretold] 0 [expr {$bank_trials - 1}]] {lindex $entry 0}]
    # and the nearest taps that come early enough for buffers in series
    set early {}
    foreach tap [array names tap_driver] {
      if {$tap ne [$root_tap getName] && [clock_arrival [iterm_pin $tap_driver($tap)] slow] + $stage($name) + $insertion < $target} {
        lappend early [list $tap [distance $buffer_point($name) $tap_point($tap)]]
      }
    }
    foreach entry [lrange [lsort -integer -index 1 $early] 0 3] {
      if {[lindex $entry 0] ni $candidates} {
        lappend candidates [lindex $entry 0]
      }
    }
    set current [[$input getNet] getName]
    if {$current ni $candidates && $current ne [$root_tap getName]} {
      lappend candidates $current
    }
    set best ""
    set tried {}
    foreach tap $candidates {
      $input disconnect
      $input connect [$block findNet $tap]
      estimate_parasitics -placement
      set arrival [expr {[clock_arrival [iterm_pin $memory_pin($name)] slow] + $insertion}]
      # an early tap counts by what is left once buffers in series bring it up
      if {$arrival >= $target} {
        set miss [expr {$arrival - $target}]
      } else {
        set miss [expr {max(0.0, $target - $arrival - $bank_delay_limit * $bank_delay_step)}]
      }
      lappend tried [format "%s %.1f" $tap $arrival]
      if {$best eq "" || $miss < $best_miss || ($miss == $best_miss && $arrival > $best_arrival)} {
        set best $tap
        set best_miss $miss
        set best_arrival $arrival
      }
    }
    $input disconnect
    $input connect [$block findNet $best]
    estimate_parasitics -placement

    # A tap that comes too early gets clock buffers in series in front of the
    # bank's buffer, one at a time, while each brings the bank nearer.
    set arrival [expr {[clock_arrival [iterm_pin $memory_pin($name)] slow] + $insertion}]
    set delays 0
    while {$target - $arrival > $bank_delay_step / 2 && $delays < $bank_delay_limit} {
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] "${name}_delay_[incr delays]"]
      set net [odb::dbNet_create $block "${name}_delay_${delays}_net"]
      $net setSigType CLOCK
      set feed [$input getNet]
      $input disconnect
      $input connect $net
      [buffer_input $delay] connect $feed
      [$delay getFirstOutput] connect $net
      lassign [box_centre [$buffer getBBox]] x y
      $delay setLocation [expr {$x - $delays * [[$delay getMaster] getWidth]}] $y
      $delay setPlacementStatus PLACED
      estimate_parasitics -placement
      set later [expr {[clock_arrival [iterm_pin $memory_pin($name)] slow] + $insertion}]
      if {abs($later - $target) >= abs($arrival - $target)} {
        [buffer_input $delay] disconnect
        [$delay getFirstOutput] disconnect
        $input disconnect
        $input connect $feed
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        incr delays -1
        estimate_parasitics -placement
        break
      }
      set arrival $later
    }
    puts [format "cts: %s on %s with %d buffers in series, %.1f ps from the target of %.1f ps (tried %s)" [[$memory_pin($name) getInst] getName] $best $delays [expr {abs($arrival - $target)}] $target [join $tried {, }]]
  }
}

set window [memory_window $register_pins slow $memory_skew_limit $memory_window_margin]
set earliest ""
set latest ""
foreach buffer $memory_buffers {
  set arrival [expr {[clock_arrival [iterm_pin $memory_pin([$buffer getName])] slow] + [pin_insertion $memory_pin([$buffer getName]) slow]}]
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
  }
  if {$latest eq "" || $arrival > $latest} {
    set latest $arrival
  }
}
puts [format "cts: %d memory clock buffers, memories at %.1f to %.1f ps, registers at %.1f to %.1f ps (mean %.1f), window %.1f to %.1f ps" \
  [llength $memory_buffers] $earliest $latest [dict get $window earliest] [dict get $window latest] [dict get $window mean] \
  [dict get $window low] [dict get $window high]]

# port budgets now follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair at both corners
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
estimate_parasitics -placement

# figures
set timing_report $report_dir/4_cts_timing.rpt
set report [open $timing_report w]
puts $report "after the tree and repair, placement parasitics, times in ps"
puts $report [format "before repair at slow: memory clock pins at %.1f to %.1f ps, registers at %.1f to %.1f ps (mean %.1f), arrivals midway between early and late" \
  $earliest $latest [dict get $window earliest] [dict get $window latest] [dict get $window mean]]
close $report
foreach corner $corners {
  set report [open $timing_report a]
  puts $report "corner $corner"
  close $report
  report_clock_latency -clocks [all_clocks] -scenes $corner -digits 1 >> $timing_report
  report_clock_skew -setup -scenes $corner -digits 1 >> $timing_report
  report_clock_skew -hold -scenes $corner -digits 1 >> $timing_report
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1 >> $timing_report
}
report_wns -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -min -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count $worst_path_count -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count $worst_path_count -fields {slew cap fanout} -digits 1 >> $timing_report
report_cts -out_file $report_dir/4_cts_tree.rpt

# The memories must stand inside the window after repair with the margin left
# for what routing and extraction move; the database is written either way, so
# that the layout can be read.
set outside [report_memory_window $block $memory_clock $corners $memory_skew_limit $memory_window_margin \
  $report_dir/4_cts_memory_clock.rpt "after the tree and repair, placement parasitics, times in ps"]
write_db $cts_database
if {[llength $outside] > 0} {
  error "cts: [llength $outside] memory clock pins outside the window less $memory_window_margin ps: [join $outside {, }] (see 4_cts_memory_clock.rpt)"
}
