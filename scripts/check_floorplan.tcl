set settings_file [expr {[info exists ::env(FLOORPLAN_SETTINGS)] ? $::env(FLOORPLAN_SETTINGS) : "flow/settings.tcl"}]
source $settings_file
source flow/hierarchy.tcl
source flow/scan.tcl
set database [expr {[info exists ::env(FLOORPLAN_DATABASE)] ? $::env(FLOORPLAN_DATABASE) : $place_database}]
# revision B moves access lane 1 to the south edge
set revision [expr {[info exists ::env(FLOORPLAN_REVISION)] ? $::env(FLOORPLAN_REVISION) : "A"}]

# targets of the specification
set target_utilization 63.0
set utilization_tolerance 1.0
set target_aspect 2.0
set aspect_tolerance 0.02
set allowed_orientations {R0 MX MY R180}
set least_pitch 32.0
set least_channel 6.0
set least_stretch 40.0
set lowest_access_lane_1 50.0
set chain_clocks [concat [lrepeat 16 clk] hclk]
set lowest_layer M1
set highest_layer M7

set failures 0
set passes 0
proc result {name passed detail} {
  puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  incr ::[expr {$passed ? "passes" : "failures"}]
}
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "cannot run: $message"
  }
}

if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_db $database
} message]} {
  result database 0 "cannot read $database: $message"
  puts "0 passed, 1 failed"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set core [box_microns [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die [box_microns [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top

# The context bank: every macro pin within reach of standard-cell rows, so
# that drivers, hold buffers and clock buffers can sit beside it, the macros
# in a column on the west edge, and every port on the east edge.
if {$design eq "atsss_bank"} {
  set bank_utilization_limit 80.0
  # the top's core height, 704 rows, which the bank columns fill
  set bank_height 190.08
  # the pins' drivers need this much of rows between a macro and the pin edge
  set pin_edge_clearance 10.0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  check macro_rows {
    if {[llength $macros] != 4} {
      error "found [llength $macros] macros, expected 4"
    }
    set rows {}
    foreach row [$block getRows] {
      lappend rows [box_microns [$row getBBox]]
    }
    set problems {}
    set worst 0.0
    foreach inst $macros {
      set box [box_microns [$inst getBBox]]
      set stranded 0
      set pins 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        incr pins
        lassign [box_microns [$iterm getBBox]] pin_left pin_bottom pin_right pin_top
        set y [expr {($pin_bottom + $pin_top) / 2}]
        set west [expr {$pin_left - [lindex $box 0] < [lindex $box 2] - $pin_right}]
        set nearest ""
        foreach row $rows {
          lassign $row row_left row_bottom row_right row_top
          if {$y < $row_bottom - $row_height || $y > $row_top + $row_height} {
            continue
          }
          set gap [expr {$west ? $pin_left - $row_right : $row_left - $pin_right}]
          if {$gap >= -1e-6 && ($nearest eq "" || $gap < $nearest)} {
            set nearest $gap
          }
        }
        if {$nearest eq "" || $nearest > $pin_reach} {
          incr stranded
        } else {
          set worst [expr {max($worst, $nearest)}]
        }
      }
      if {$stranded > 0} {
        lappend problems "[$inst getName]: $stranded of $pins pins without rows within $pin_reach um"
      }
    }
    result macro_rows [expr {[llength $problems] == 0}] [expr {[llength $problems] == 0 ? [format "every macro pin has rows within %.2f um (limit %.1f)" $worst $pin_reach] : [join $problems "; "]}]
  }

  check outline {
    set problems {}
    foreach side {0 1 2 3} {
      if {abs([lindex $die $side] - [lindex $core $side]) > 1e-3} {
        lappend problems "die [format {%.3f %.3f %.3f %.3f} {*}$die] is not the core [format {%.3f %.3f %.3f %.3f} {*}$core]"
        break
      }
    }
    set height [expr {$die_top - $die_bottom}]
    if {abs($height - $bank_height) > 1e-3} {
      lappend problems [format "die height %.3f um, not the top's %.2f um" $height $bank_height]
    }
    set westmost ""
    foreach inst $macros {
      lassign [box_microns [$inst getBBox]] left bottom right top
      if {$westmost eq "" || $left < $westmost} {
        set westmost $left
      }
      if {$die_right - $right < $pin_edge_clearance} {
        lappend problems [format "%s ends %.2f um from the pin edge, less than %.1f" [$inst getName] [expr {$die_right - $right}] $pin_edge_clearance]
      }
    }
    if {$westmost - $die_left > 1.0} {
      lappend problems [format "no macro stands on the west edge, the westmost at x %.3f um" $westmost]
    }
    result outline [expr {[llength $problems] == 0}] [expr {[llength $problems] == 0 ? [format "die %.3f x %.3f um equal to the core, macros on the west edge" [expr {$die_right - $die_left}] $height] : [join $problems "; "]}]
  }

  check orientations {
    set problems {}
    foreach inst $macros {
      if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend problems "[$inst getName] in [$inst getOrient]"
        continue
      }
      lassign [box_microns [$inst getBBox]] left bottom right top
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        lassign [box_microns [$iterm getBBox]] pin_left pin_bottom pin_right pin_top
        if {$right - $pin_right > $pin_left - $left} {
          lappend problems "[$inst getName] in [$inst getOrient] has its pins on the west edge"
        }
        break
      }
    }
    result orientations [expr {[llength $problems] == 0}] [expr {[llength $problems] == 0 ? "macros in R0, MX, MY or R180, pin edges facing east" : [join $problems "; "]}]
  }

  check pin_edge {
    set problems {}
    set count 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr count
      set pins [$bterm getBPins]
      if {[llength $pins] == 0} {
        lappend problems "[$bterm getName] has no pin"
        continue
      }
      foreach box [[lindex $pins 0] getBoxes] {
        lassign [box_microns $box] left bottom right top
        if {[[$box getTechLayer] getName] ne $pin_layer || abs($right - $die_right) > 1e-3} {
          lappend problems "[$bterm getName] on [[$box getTechLayer] getName] at x [format %.3f $right]"
        }
      }
    }
    result pin_edge [expr {[llength $problems] == 0}] [expr {[llength $problems] == 0 ? "$count ports on the east edge on $pin_layer" : [join [lrange $problems 0 4] "; "]}]
  }

  check utilization {
    set area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
      } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
        set area [expr {$area + $size}]
      }
    }
    set utilization [expr {100.0 * ($area + $macro_area) / ($core_width * $core_height)}]
    result utilization [expr {$utilization <= $bank_utilization_limit}] [format "%.1f %% of the core with macros (%.1f um2 of cells, limit %.0f %%)" $utilization $area $bank_utilization_limit]
  }

  check routing_layers {
    set top [lindex [split $signal_layers -] 1]
    set highest [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
    set problems {}
    if {[$block getMaxRoutingLayer] > $highest} {
      lappend problems "database routes up to level [$block getMaxRoutingLayer]"
    }
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
            lappend problems "[$net getName] on [$layer getName]"
            break
          }
        }
      }
    }
    result routing_layers [expr {[llength $problems] == 0}] [expr {[llength $problems] == 0 ? "signals $signal_layers, grid at or below $top" : [join [lrange [lsort -unique $problems] 0 4] "; "]}]
  }

  puts "$passes passed, $failures failed"
  exit [expr {$failures > 0 ? 1 : 0}]
}

# macros by role
proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}
proc by_top {a b} {
  return [expr {[[$a getBBox] yMax] - [[$b getBBox] yMax]}]
}
set macros {}
set metrics {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [plain_name [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {bank[_\[]?(\d+)} $name -> bank]} {
    switch $master {
      fakeram_256x128 {set role($inst) slots; set slots($bank) $inst}
      fakeram_256x64 {set role($inst) config; set config($bank) $inst}
      fakeregfile_128x64 {set role($inst) live; lappend live($bank) $inst}
    }
    set bank_of($inst) $bank
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend metrics $inst
  }
}
set metrics [lsort -command by_name $metrics]
foreach inst $metrics index {0 1 2 3} {
  set role($inst) [expr {$index < 2 ? "metrics_west" : "metrics_east"}]
}

# pins of a macro on its east or west edge
proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr west
    } else {
      incr east
    }
  }
  if {$west > 0 && $east == 0} {
    return west
  } elseif {$east > 0 && $west == 0} {
    return east
  }
  return mixed
}

check utilization {
  set channel [open $synth_netlist]
  set cell_area 0.0
  set macro_area 0.0
  set db [ord::get_db]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> master_name]} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        continue
      }
      set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } else {
        set cell_area [expr {$cell_area + $area}]
      }
    }
  }
  close $channel
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  set passed [expr {abs($utilization - $target_utilization) <= $utilization_tolerance && $cell_area > 0}]
  result utilization $passed [format "%.2f %% at floorplan (%.0f um2 of cells, %.0f um2 of macros, core %.0f um2), target %.0f +- %.0f" \
    $utilization $cell_area $macro_area [expr {$core_width * $core_height}] $target_utilization $utilization_tolerance]
}

check outline {
  set aspect [expr {$core_width / $core_height}]
  set passed [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}]
  result outline $passed [format "core %.3f x %.3f um, %.3f:1, long edges %s" $core_width $core_height $aspect \
    [expr {$core_width > $core_height ? "north and south" : "east and west"}]]
}

check orientation {
  set wrong {}
  foreach name [array names macro_orientation] {
    if {$macro_orientation($name) ni $allowed_orientations} {
      lappend wrong "setting $name $macro_orientation($name)"
    }
  }
  foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni $allowed_orientations} {
      lappend wrong "[$inst getName] $orient"
    } elseif {[info exists role($inst)] && $orient ne $macro_orientation($role($inst))} {
      lappend wrong "[$inst getName] $orient, settings say $macro_orientation($role($inst))"
    }
  }
  result orientation [expr {[llength $wrong] == 0}] [expr {[llength $wrong] == 0 ? "[llength $macros] macros in $allowed_orientations" : [join [lrange $wrong 0 4] "; "]}]
}

check bank_columns {
  set problems {}
  set count [llength [array names slots]]
  if {$count != $num_banks} {
    lappend problems "$count banks placed, NUM_BANKS is $num_banks"
  }
  set pitches {}
  for {set bank 0} {$bank < $count} {incr bank} {
    lassign [box_microns [$slots($bank) getBBox]] left bottom right top
    if {$bank > 0} {
      set pitch [expr {$left - $previous}]
      lappend pitches $pitch
      if {$pitch < $least_pitch} {
        lappend problems [format "bank %d at %.2f um from bank %d" $bank $pitch [expr {$bank - 1}]]
      }
    }
    set previous $left
    lassign [lsort -command by_top $live($bank)] lower upper
    foreach inst [list $slots($bank) $upper] {
      if {$core_top - [microns [[$inst getBBox] yMax]] > 0.1} {
        lappend problems "[$inst getName] is not against the north edge"
      }
    }
    if {abs([microns [[$upper getBBox] yMin]] - [microns [[$lower getBBox] yMax]] - $stack_gap) > 0.001} {
      lappend problems "bank $bank live-state macros are not stacked $stack_gap um apart"
    }
    if {[microns [[$config($bank) getBBox] yMin]] - $core_bottom > 0.1} {
      lappend problems "[$config($bank) getName] is not against the south edge"
    }
    lassign [box_microns [$config($bank) getBBox]] config_left
    if {abs($config_left - $left) > 0.1} {
      lappend problems "bank $bank configuration macro is not under its column"
    }
  }
  set least [expr {[llength $pitches] > 0 ? [tcl::mathfunc::min {*}$pitches] : 0.0}]
  result bank_columns [expr {[llength $problems] == 0}] [expr {[llength $problems] == 0 ? [format "%d banks west to east, least pitch %.2f um (at least %.0f)" $count $least $least_pitch] : [join [lrange $problems 0 4] "; "]}]
}

# Every pin edge faces open core at least a channel wide. Where two pin edges
# face each other, a channel too narrow for rows must also be free of cells.
check channels {
  set problems {}
  set narrowest 1e9
  set widest_shared 0.0
  set shared 0
  set cell_free_width [expr {$row_min_width + 2 * $macro_halo}]
  set channel_boxes {}
  foreach inst $macros {
    set side [pin_side $inst]
    if {$side ni {east west}} {
      lappend problems "pins of [$inst getName] are on both edges"
      continue
    }
    lassign [box_microns [$inst getBBox]] left bottom right top
    set edge [expr {$side eq "east" ? $right : $left}]
    set width [expr {$side eq "east" ? $core_right - $right : $left - $core_left}]
    set facing ""
    foreach other $macros {
      lassign [box_microns [$other getBBox]] other_left other_bottom other_right other_top
      if {$other eq $inst || $other_bottom >= $top || $other_top <= $bottom} {
        continue
      }
      set gap [expr {$side eq "east" ? $other_left - $right : $left - $other_right}]
      if {$gap >= 0 && $gap < $width} {
        set width $gap
        set facing $other
      }
    }
    set narrowest [expr {min($narrowest, $width)}]
    if {$width < $least_channel} {
      lappend problems [format "%.2f um in front of the pins of %s" $width [$inst getName]]
    }
    if {$facing ne "" && [pin_side $facing] eq [expr {$side eq "east" ? "west" : "east"}]} {
      incr shared
      set widest_shared [expr {max($widest_shared, $width)}]
      if {$width < $cell_free_width} {
        set channel_box [expr {$side eq "east" ? [list $right $bottom [expr {$right + $width}] $top] : [list [expr {$left - $width}] $bottom $left $top]}]
        lappend channel_boxes $channel_box
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_microns [$inst getBBox]] left bottom right top
    foreach box $channel_boxes {
      if {$left < [lindex $box 2] && $right > [lindex $box 0] && $bottom < [lindex $box 3] && $top > [lindex $box 1]} {
        lappend problems "[$inst getName] inside a narrow pin channel"
        break
      }
    }
  }
  result channels [expr {[llength $problems] == 0}] [expr {[llength $problems] == 0 ? [format "%d pin edges, narrowest front %.2f um (at least %.0f), %d facing another pin edge across up to %.2f um" [llength $macros] $narrowest $least_channel $shared $widest_shared] : [join [lrange $problems 0 4] "; "]}]
}

# Every macro abstract blocks M4 out to its pin edge, and no M4 to M5 supply
# via lies within the strap clearance of a pin edge.
check pin_keepout {
  set pin_layer [[ord::get_db_tech] findLayer M4]
  set problems {}
  set strips 0
  set edges {}
  foreach inst $macros {
    set master [$inst getMaster]
    set pin_depth 0
    set rail_depth [$master getWidth]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$mterm getSigType] in {POWER GROUND}} {
            if {[$shape getTechLayer] eq $pin_layer} {
              set rail_depth [expr {min($rail_depth, [$shape xMin])}]
            }
          } else {
            set pin_depth [expr {max($pin_depth, [$shape xMax])}]
          }
        }
      }
    }
    set blocked_depth [$master getWidth]
    foreach shape [$master getObstructions] {
      if {[$shape getTechLayer] eq $pin_layer} {
        set blocked_depth [expr {min($blocked_depth, [$shape xMin])}]
      }
    }
    set box [$inst getBBox]
    set east [expr {[pin_side $inst] eq "east"}]
    lappend edges [list [expr {$east ? [$box xMax] : [$box xMin]}] [$box yMin] [$box yMax] [$inst getName]]
    if {$blocked_depth > $pin_depth && $rail_depth < $blocked_depth} {
      lappend problems "[$master getName] leaves M4 open behind its pins"
    } else {
      incr strips
    }
  }
  set vias 0
  set closest 1e9
  foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
    if {$net eq "NULL"} {
      lappend problems "no supply net"
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {$via eq "NULL" || [$via getBottomLayer] ne $pin_layer} {
          continue
        }
        incr vias
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach edge $edges {
          lassign $edge edge_x edge_bottom edge_top name
          if {$y < $edge_bottom || $y > $edge_top} {
            continue
          }
          set distance [microns [expr {abs($x - $edge_x)}]]
          set closest [expr {min($closest, $distance)}]
          if {$distance < $strap_clearance} {
            lappend problems [format "supply via %.3f um from the pins of %s" $distance $name]
          }
        }
      }
    }
  }
  result pin_keepout [expr {[llength $problems] == 0}] [expr {[llength $problems] == 0 ? [format "%d macros with M4 blocked to their pin edge, %d M4 supply vias, the nearest %.3f um from a pin edge (at least %.1f)" $strips $vias $closest $strap_clearance] : "[llength $problems] problems: [join [lrange $problems 0 2] {; }]"}]
}

check halos {
  set bucket_width 20.0
  foreach inst $macros {
    lassign [box_microns [$inst getBBox]] left bottom right top
    set box [list [expr {$left - $macro_halo}] [expr {$bottom - $macro_halo}] [expr {$right + $macro_halo}] [expr {$top + $macro_halo}]]
    for {set bucket [expr {int(floor([lindex $box 0] / $bucket_width))}]} {$bucket <= int(floor([lindex $box 2] / $bucket_width))} {incr bucket} {
      lappend halo_boxes($bucket) [concat $box [list $inst]]
    }
  }
  set intruders {}
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    incr cells
    lassign [box_microns [$inst getBBox]] left bottom right top
    set seen {}
    for {set bucket [expr {int(floor($left / $bucket_width))}]} {$bucket <= int(floor($right / $bucket_width))} {incr bucket} {
      if {![info exists halo_boxes($bucket)]} {
        continue
      }
      foreach box $halo_boxes($bucket) {
        lassign $box halo_left halo_bottom halo_right halo_top macro
        if {$left < $halo_right - 0.001 && $right > $halo_left + 0.001 && $bottom < $halo_top - 0.001 && $top > $halo_bottom + 0.001 && $macro ni $seen} {
          lappend seen $macro
          lappend intruders "[$inst getName] in the halo of [$macro getName]"
        }
      }
    }
  }
  set passed [expr {[llength $intruders] == 0 && $macro_halo > 0}]
  result halos $passed [expr {[llength $intruders] == 0 ? [format "%d cells clear of %.1f um around %d macros" $cells $macro_halo [llength $macros]] : "[llength $intruders] cells: [join [lrange $intruders 0 2] {; }]"}]
}

check revision_b {
  set last $core_left
  foreach inst $macros {
    set last [expr {max($last, [microns [[$inst getBBox] xMax]])}]
  }
  set middle [expr {($core_left + $core_right) / 2}]
  set stretch [expr {$core_right - max($last, $middle)}]
  result revision_b [expr {$stretch >= $least_stretch}] [format "south edge free of macros from %.2f to %.2f um, %.2f um in the east half (at least %.0f)" \
    $last $core_right $stretch $least_stretch]
}

# interface of a port, its edge and a test of its place along that edge
proc port_rule {name} {
  if {[regexp {^cls_} $name]} {
    return {west {$y >= $west_split && $y <= $west_stack_bottom}}
  } elseif {[regexp {^n6_} $name]} {
    return {west {$y <= $west_split}}
  } elseif {[regexp {^tun_} $name]} {
    return {east {$y >= $access_0_top}}
  } elseif {[regexp {^acc_0_} $name]} {
    return {east {$y > $lowest_access_lane_1 && $y <= $access_0_top}}
  } elseif {[regexp {^acc_1_} $name] && $::revision eq "B"} {
    return {south {$x >= $east_zone_begin && $x >= $die_right / 2}}
  } elseif {[regexp {^acc_1_} $name]} {
    return {east {$y <= $lowest_access_lane_1}}
  } elseif {[regexp {^prb_} $name]} {
    return {north {$x <= $west_zone_end}}
  } elseif {$name in {clk hclk rst_n hresetn}} {
    return {north {abs($x - $die_right / 2) <= 0.05 * $die_right}}
  } elseif {[regexp {^h} $name]} {
    return {north {$x >= $east_zone_begin}}
  } elseif {[regexp {^scan_} $name]} {
    return {south {$x <= $die_right / 2}}
  }
  return {}
}

check pins {
  set west_zone_end 0.0
  set west_stack_bottom 1e9
  foreach inst $metrics {
    set west_zone_end [expr {max($west_zone_end, [microns [[$inst getBBox] xMax]])}]
    set west_stack_bottom [expr {min($west_stack_bottom, [microns [[$inst getBBox] yMin]])}]
  }
  set west_split [expr {($west_stack_bottom - $macro_halo) / 2}]
  set east_zone_begin $core_left
  foreach inst $macros {
    set east_zone_begin [expr {max($east_zone_begin, [microns [[$inst getBBox] xMax]])}]
  }
  set access_0_top 0.0
  foreach bterm [$block getBTerms] {
    if {[string match acc_0_* [$bterm getName]]} {
      set pin_box [[lindex [$bterm getBPins] 0] getBBox]
      set access_0_top [expr {max($access_0_top, [microns [$pin_box yMax]])}]
    }
  }
  set problems {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$bterm getName]
    incr count
    set rule [port_rule $name]
    set pins [$bterm getBPins]
    if {$rule eq "" || [llength $pins] != 1} {
      lappend problems "$name has no interface or not one pin"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    lassign [box_microns $box] left bottom right top
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    set edge [expr {$left <= $die_left + 0.001 ? "west" : ($right >= $die_right - 0.001 ? "east" : ($top >= $die_top - 0.001 ? "north" : ($bottom <= $die_bottom + 0.001 ? "south" : "inside")))}]
    set layer [[$box getTechLayer] getName]
    lassign $rule side test
    if {$edge ne $side || ![expr $test]} {
      lappend problems [format "%s on the %s edge at %.2f, %.2f" $name $edge $x $y]
    } elseif {($edge in {west east} && $layer ni $pin_layers_horizontal) || ($edge in {north south} && $layer ni $pin_layers_vertical)} {
      lappend problems "$name on $layer"
    }
  }
  result pins [expr {[llength $problems] == 0}] [expr {[llength $problems] == 0 ? "$count signal pins on their interface's edge and stretch" : "[llength $problems] pins: [join [lrange $problems 0 2] {; }]"}]
}

# scan flops reached from a net through buffers and inverters, and scan_out ports
proc chain_successors {net} {
  set inputs {}
  set outputs {}
  set nets [list $net]
  set visited {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$net getName] in $visited} {
      continue
    }
    lappend visited [$net getName]
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out_port*" [$bterm getName]]} {
        lappend outputs [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $inst
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $inputs $outputs]
}

check scan_chains {
  set synchronizers [synchronizer_patterns]
  set problems {}
  set total 0
  set lengths {}
  array set on_chain {}
  set index -1
  foreach clock $chain_clocks {
    incr index
    set bterm [$block findBTerm "$scan_in_port\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend problems "chain $index has no scan_in"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set roots {}
    set last ""
    while 1 {
      lassign [chain_successors $net] inputs outputs
      if {[llength $inputs] == 0 && $outputs eq [list "$scan_out_port\[$index\]"]} {
        break
      }
      if {[llength $inputs] != 1 || [llength $outputs] != 0} {
        lappend problems "chain $index breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}] ([llength $inputs] scan inputs, ports {$outputs})"
        set last ""
        break
      }
      set last [lindex $inputs 0]
      if {[info exists on_chain($last)]} {
        lappend problems "[$last getName] is on two chains"
        break
      }
      set on_chain($last) $index
      incr length
      set root [clock_root [$last findITerm CLK]]
      if {$root ni $roots} {
        lappend roots $root
      }
      if {[name_in_patterns [$last getName] $synchronizers]} {
        lappend problems "synchronizer flop [$last getName] on chain $index"
      }
      set net [[$last findITerm QN] getNet]
    }
    if {$roots ne [list $clock]} {
      lappend problems "chain $index runs on {$roots}, expected $clock"
    }
    lappend lengths $length
    incr total $length
  }
  set scan_flops 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
      incr scan_flops
      if {![info exists on_chain($inst)]} {
        lappend problems "[$inst getName] on no chain"
      }
    } elseif {[regexp {^DFF} $master] && ![name_in_patterns [$inst getName] $synchronizers]} {
      lappend plain [$inst getName]
    }
  }
  if {[llength $plain] > 0} {
    lappend problems "[llength $plain] flops outside the synchronizers without scan, such as [lindex $plain 0]"
  }
  result scan_chains [expr {[llength $problems] == 0}] [expr {[llength $problems] == 0 ? "[llength $lengths] chains ([llength [lsearch -all $chain_clocks clk]] on clk, [llength [lsearch -all $chain_clocks hclk]] on hclk), $total of $scan_flops scan flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], none on a synchronizer" : "[llength $problems] problems: [join [lrange $problems 0 2] {; }]"}]
}

check routing_layers {
  set tech [ord::get_db_tech]
  set lowest [[$tech findLayer $lowest_layer] getRoutingLevel]
  set highest [[$tech findLayer $highest_layer] getRoutingLevel]
  set problems {}
  foreach {range kind} [list $signal_layers signal $clock_layers clock] {
    lassign [split $range -] bottom top
    set bottom_level [[$tech findLayer $bottom] getRoutingLevel]
    set top_level [[$tech findLayer $top] getRoutingLevel]
    if {$bottom_level < $lowest || $top_level > $highest} {
      lappend problems "$kind layers $range in the settings"
    }
  }
  set database_bottom [$block getMinRoutingLayer]
  set database_top [$block getMaxRoutingLayer]
  if {$database_bottom < $lowest || $database_top != $highest} {
    lappend problems "database routes on levels $database_bottom to $database_top"
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > $highest || $level < $lowest} {
          lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  result routing_layers [expr {[llength $problems] == 0}] [expr {[llength $problems] == 0 ? "signals $signal_layers, clocks $clock_layers, pins within $lowest_layer to $highest_layer" : [join [lrange $problems 0 2] "; "]}]
}

puts "$passes passed, $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
