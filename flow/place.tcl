source flow/settings.tcl
source flow/hierarchy.tcl
source flow/scan.tcl
source flow/ports.tcl
set_thread_count $threads
file mkdir $report_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $floorplan_database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops replace the plain ones before placement, so that the placer sees
# their size, and before the constraints are read, because an exception that
# names a cell would be lost with the cell.
swap_scan_flops $block
root_scan_enable $block
global_connect

read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells

# The register stage at each port, with the logic between it and the pin, is
# held in a strip along its edge, so that the pipeline behind it, not the port
# path, takes the distance across the block.
proc port_stage {bterm} {
  set cells {}
  set seen {}
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0 && [llength $seen] < 5000} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst in $seen} {
        continue
      }
      lappend seen $inst
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      } elseif {[$master isSequential]} {
        if {[is_flop $inst]} {
          lappend cells $inst
        }
        continue
      }
      lappend cells $inst
      foreach pin [$inst getITerms] {
        if {$input ? [$pin isOutputSignal] : [$pin isInputSignal]} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return $cells
}

# A new strip gives way to the strips already made: along a shared edge by
# its position, and at a corner by leaving the other edge's strip whole.
proc clear_of {strip edge strips} {
  lassign $strip left bottom right top
  foreach {other other_edge} $strips {
    lassign $other other_left other_bottom other_right other_top
    if {$left >= $other_right || $right <= $other_left || $bottom >= $other_top || $top <= $other_bottom} {
      continue
    }
    set along [expr {$edge in {west east}}]
    if {$other_edge eq $edge} {
      set other_edge [expr {$along ? (($bottom + $top) > ($other_bottom + $other_top) ? "south" : "north") : (($left + $right) > ($other_left + $other_right) ? "west" : "east")}]
    }
    switch $other_edge {
      west {set left [expr {max($left, $other_right)}]}
      east {set right [expr {min($right, $other_left)}]}
      south {set bottom [expr {max($bottom, $other_top)}]}
      north {set top [expr {min($top, $other_bottom)}]}
    }
  }
  return [list $left $bottom $right $top]
}

array set strip_module $port_strip_modules

set strips {}
set core [$block getCoreArea]
set depth [expr {round($port_strip_depth * $dbu)}]
set margin [expr {round($port_strip_margin * $dbu)}]
foreach {pattern edge} $port_strips {
  set low 1e12
  set high -1e12
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || $name in $port_strip_except} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set along [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}]
    set low [expr {min($low, $along - $margin)}]
    set high [expr {max($high, $along + $margin)}]
    foreach inst [port_stage $bterm] {
      if {[$inst getRegion] eq "NULL" && $inst ni $members} {
        lappend members $inst
      }
    }
  }
  if {[info exists strip_module($pattern)]} {
    foreach inst [unit_cells $block $strip_module($pattern)] {
      if {[$inst getRegion] eq "NULL" && $inst ni $members} {
        lappend members $inst
      }
    }
  }
  if {[llength $members] == 0} {
    continue
  }
  # The strip is made just deep enough for its cells at half density, since
  # other cells may not use it. Where macros or other strips leave it too few
  # rows, it grows deeper, and past a quarter of the core also wider.
  set need 0.0
  foreach inst $members {
    set need [expr {$need + 2.0 * [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  set step [expr {round(4 * $row_height * $dbu)}]
  set limit [expr {($edge in {west east} ? [$core dx] : [$core dy]) / 4}]
  set reach [expr {max($depth, int($need / max($high - $low, 1)))}]
  while 1 {
    set wider [expr {max(0, $reach - $limit)}]
    set from [expr {$low - $wider}]
    set to [expr {$high + $wider}]
    switch $edge {
      west {set strip [list [$core xMin] $from [expr {[$core xMin] + $reach}] $to]}
      east {set strip [list [expr {[$core xMax] - $reach}] $from [$core xMax] $to]}
      north {set strip [list $from [expr {[$core yMax] - $reach}] $to [$core yMax]]}
      south {set strip [list $from [$core yMin] $to [expr {[$core yMin] + $reach}]]}
    }
    set strip [clear_of $strip $edge $strips]
    lassign $strip left bottom right top
    set free 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set width [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
      set height [expr {min($top, [$box yMax]) - max($bottom, [$box yMin])}]
      if {$width > 0 && $height > 0} {
        set free [expr {$free + double($width) * $height}]
      }
    }
    if {$free >= $need || $reach > 2 * $limit} {
      break
    }
    incr reach $step
  }
  # where macros leave the edge too few rows, a strip would reach deep into the
  # banks and starve them, so its cells are left to the timing-driven placer
  if {$free < $need || $reach > $port_strip_max_reach * $dbu} {
    puts [format "port strip %s on the %s edge: not made, %.1f um deep would be needed" $pattern $edge [expr {double($reach) / $dbu}]]
    continue
  }
  lappend strips $strip $edge
  set region [odb::dbRegion_create $block "ports_[string trim $pattern *_]"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {max($left, [$core xMin])}] [expr {max($bottom, [$core yMin])}] \
    [expr {min($right, [$core xMax])}] [expr {min($top, [$core yMax])}]
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "port strip %s on the %s edge: %d cells, %.1f um deep" $pattern $edge [llength $members] [expr {double($reach) / $dbu}]]
}

# the 8-bank top holds each bank's crossbar share beside its pins
if {$design eq "atsss_8_banks"} {
  source flow/place_8_banks.tcl
}

global_placement -timing_driven -density $place_density {*}$place_options

# chains by location, then the scan_en tree and repair; the 8-bank top's
# chains pass through the banks
if {$design eq "atsss_8_banks"} {
  stitch_top_scan_chains $block $report_dir/3_scan_chains.rpt
  split_scan_enable $block
} else {
  stitch_scan_chains $block $report_dir/3_scan_chains.rpt
}

# port buffers, after the chains so that scan_out gets one too
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
puts "ports: [mend_port_buffers $block $port_buffer_cell] buffered by hand"
# At the 8-bank top the supply ports are passed over: through them every
# buffer of the top, 13,744 cells in run t14, was marked do-not-touch, and no
# later repair nor the ECO stage's Vt swap could change the RVT buffers that
# carried the credit return across the row 85.0 ps late at SS.
puts "ports: [keep_port_buffers $block [expr {$design eq "atsss_8_banks"}]] buffers joined their port strip"
estimate_parasitics -placement
repair_design

# setup repair on placement parasitics, so that placement is judged on what the
# tree stage starts from; the clock is still ideal here
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
if {$design eq "atsss_8_banks"} {
  release_regions $block
}
detailed_placement
check_placement

# Legalization can move the repair's buffers well away from where they were
# timed: at the 4-bank block it took bank 3's downlink state path from +11.7 to
# -37.6 ps (first layout of commit 241c5d3). One more repair round on the legal
# placement mends that.
estimate_parasitics -placement
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.0} {
  repair_timing -setup -skip_pin_swap
  detailed_placement
  check_placement
}
global_connect
if {[report_port_buffers $block $report_dir/3_place_ports.rpt placement] > 0} {
  error "ports without a buffer after placement, see $report_dir/3_place_ports.rpt"
}

# timing at SS, with the constraints' OCV and macro derates
estimate_parasitics -placement
set timing_report $report_dir/3_place_timing.rpt
set report [open $timing_report w]
puts $report "setup at SS with OCV and macro derates, placement parasitics, ideal clocks, times in ps"
close $report
report_wns -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count $worst_path_count -sort_by_slack -format end >> $timing_report
report_checks -path_delay max -group_path_count $worst_path_count -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing_report

# cells, area and threshold voltage mix
set counts [dict create]
set standard 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr standard
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  dict incr counts [regsub {x[0-9p]+[a-zA-Z]*$} [lindex [master_parts [$master getName]] 0] ""]
}
set buffers 0
set widest 0
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      incr buffers
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set cell_report $report_dir/3_place_cells.rpt
set report [open $cell_report w]
puts $report "standard cells without taps $standard, SLVT [format %.1f [expr {100.0 * $slvt / $standard}]] %"
puts $report "scan_en tree: $buffers buffers and inverters, largest fanout $widest"
dict for {family count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $report [format "%-16s %7d" $family $count]
}
close $report
report_design_area >> $cell_report

write_db $place_database
write_def $place_def
