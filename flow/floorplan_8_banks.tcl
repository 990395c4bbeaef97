source flow/settings.tcl
source flow/hierarchy.tcl
source flow/pin_map.tcl
set_thread_count $threads
file mkdir $report_dir

# netlist and libraries
if {![file exists $bank_lef]} {
  error "no abstract of the bank at $bank_lef"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $synth_netlist
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value pitch {offset 0.0} {mode round}} {
  set steps [expr {($value - $offset) / $pitch}]
  set steps [expr {$mode eq "down" ? floor($steps + 1e-6) : ($mode eq "up" ? ceil($steps - 1e-6) : round($steps))}]
  return [expr {$steps * $pitch + $offset}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# the top's own cells and macros, and the banks
set cell_area 0.0
set macro_area 0.0
set banks {}
set metrics {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $bank_master} {
    regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> index
    set bank($index) $inst
    lappend banks $inst
  } elseif {[$master isBlock]} {
    if {[$master getName] ne "fakeregfile_128x64"} {
      error "macro [$inst getName] of master [$master getName] has no place at the top"
    }
    set macro_area [expr {$macro_area + $area}]
    lappend metrics $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $banks] != $num_banks || [llength [array names bank]] != $num_banks} {
  error "found [llength $banks] banks, expected $num_banks"
}
if {[llength $metrics] != 4} {
  error "found [llength $metrics] path-metrics macros, expected 4"
}
set metrics [lsort -command by_name $metrics]

# outline from the settings, its utilization counted for the report
set total_area [expr {$cell_area + $macro_area + $num_banks * $bank_synth_area}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $track_script

# The bank is a column of the core's height, its signal pins on M4 along one
# long edge, on the top's M4 tracks once it stands on the core's bottom edge.
lassign [macro_size [lindex $banks 0]] bank_width bank_height
if {abs($bank_height - $core_height) > 1e-3} {
  error [format "the bank is %.3f um tall, the core %.3f um; a bank column spans the core" $bank_height $core_height]
}
set bank_master_db [[lindex $banks 0] getMaster]
set pin_edges {}
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [dict create]
foreach y [$m4_grid getGridY] {
  dict set m4_tracks $y 1
}
set off_track {}
foreach mterm [$bank_master_db getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set edge [expr {[$box xMax] == [$bank_master_db getWidth] ? "east" : ([$box xMin] == 0 ? "west" : "inside")}]
      dict incr pin_edges "$layer $edge"
      set y [expr {([$box yMin] + [$box yMax]) / 2 + round($core_margin * $dbu)}]
      if {![dict exists $m4_tracks $y]} {
        lappend off_track [$mterm getName]
      }
    }
  }
}
if {[dict keys $pin_edges] ne [list "M4 east"]} {
  error "the bank's signal pins lie on [dict keys $pin_edges], expected all on M4 along its east edge"
}
if {[llength $off_track] > 0} {
  error "[llength $off_track] bank pins, [lrange $off_track 0 4] among them, miss the top's M4 tracks"
}

# Content of each zone and channel from the synthesized cells: the zones' units
# by query, the counter snapshots and all the rest, the crossbar and its
# buffers, in the channels.
proc cell_area_of {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}
proc zone_cells {block modules} {
  set cells [dict create]
  foreach module $modules {
    foreach inst [unit_cells $block $module] {
      set name [plain_name [$inst getName]]
      set taken 0
      foreach pattern $::channel_register_patterns {
        if {[string match $pattern $name]} {
          set taken 1
        }
      }
      if {!$taken} {
        dict set cells $inst 1
      }
    }
  }
  return [dict keys $cells]
}
set west_area [cell_area_of [zone_cells $block $west_zone_modules]]
set east_area [cell_area_of [zone_cells $block $east_zone_modules]]
set channel_area [expr {($cell_area - $west_area - $east_area) / ($num_banks / 2)}]

# west zone: the path-metrics copies in one column against the north edge,
# under the probe pins, pins facing east, behind a strip for the west ports
set vertical_pitch 0.048
set vertical_offset 0.012
set horizontal_pitch 0.048
lassign [macro_size [lindex $metrics 0]] regfile_width regfile_height
set column_left [expr {[snap [expr {$core_left + $west_port_strip + $regfile_width}] $vertical_pitch [expr {2 * $vertical_offset}] up] - $regfile_width}]
set column_right [expr {$column_left + $regfile_width + $macro_halo}]
set column_bottom $core_top
foreach index {0 1 2 3} {
  set bottom [snap [expr {$core_top - ($index + 1) * $regfile_height - $index * $stack_gap}] $horizontal_pitch 0.0 down]
  place_macro -macro_name [[lindex $metrics $index] getName] -location [list $column_left $bottom] -orientation MY -exact
  [lindex $metrics $index] setPlacementStatus FIRM
  set column_bottom $bottom
}

# Widths: the banks take theirs, and the zones and channels share the rest at
# one density of their placed cells, which the synthesized cells of each
# region times its growth at placement foretell. The west zone also has the
# rows beside and below the path-metrics column.
set pairs [expr {$num_banks / 2}]
set column_band [expr {$column_right - $core_left}]
set band_room [expr {$column_band * $core_height - ($column_right - $column_left + $macro_halo) * ($core_top - $column_bottom + $macro_halo)}]
set free_width [expr {$core_width - $num_banks * $bank_width - ($pairs - 1) * $bank_pair_gap - $column_band}]
set west_need [expr {$west_area * [dict get $placed_growth west]}]
set east_need [expr {$east_area * [dict get $placed_growth east]}]
set channel_need [expr {$channel_area * [dict get $placed_growth channel]}]
set row_width [expr {$free_width - 2 * ($pairs + 1) * $bank_halo}]
set placed_density [expr {($west_need + $east_need + $pairs * $channel_need) / ($core_height * $row_width + $band_room)}]
set west_width [expr {$column_band + max($west_zone_min - $column_band, ($west_need / $placed_density - $band_room) / $core_height)}]
set channel_widths [lrepeat $pairs [expr {max($channel_min, $channel_need / $placed_density / $core_height + 2 * $bank_halo)}]]

# bank pairs west to east, each pair about its channel
set x [snap [expr {$core_left + $west_width}] $bank_grid $core_left]
set channel_edges {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set even $bank([expr {2 * $pair}])
  set odd $bank([expr {2 * $pair + 1}])
  place_macro -macro_name [$even getName] -location [list $x $core_bottom] -orientation $bank_orientation(even) -exact
  set channel_left [expr {$x + $bank_width}]
  set channel_right [snap [expr {$channel_left + [lindex $channel_widths $pair]}] $bank_grid $core_left]
  place_macro -macro_name [$odd getName] -location [list $channel_right $core_bottom] -orientation $bank_orientation(odd) -exact
  $even setPlacementStatus FIRM
  $odd setPlacementStatus FIRM
  lappend channel_edges [list $channel_left $channel_right]
  set x [expr {$channel_right + $bank_width + $bank_pair_gap}]
}
set banks_right [expr {$x - $bank_pair_gap}]
set east_width [expr {$core_right - $banks_right}]
if {$east_width < $east_zone_min} {
  error [format "the east zone comes to %.2f um beside a west zone of %.2f um and banks %.3f um wide" $east_width $west_width $bank_width]
}
foreach edges $channel_edges {
  lassign $edges left right
  if {$right - $left < $channel_min} {
    error [format "a channel of %.3f um from x = %.3f um, against at least %.1f" [expr {$right - $left}] $left $channel_min]
  }
}

# rows outside the banks only, so the channels and the zones take the top's cells
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $bank_halo -halo_width_y $bank_halo -row_min_width $top_row_min_width

# The register files keep their 2 um clear of cells as in the block. The
# blockage is soft, because the end caps of the rows beside them stand in it.
foreach inst $metrics {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  $blockage setSoft
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Pins on revision A's edges. The first floorplan spreads each edge of
# revision A's map over the longer edges of this outline, on the same layer's
# tracks, and its pin table is then the input. The AHB-Lite pins, whose slave
# stands in the east zone, keep their spacing and are packed against the east
# end of the north edge instead: spread, they reached the slave across the
# eastern banks on the crowded north band of M6. A north or south pin over a
# bank, whose M5 is the bank's own, goes up to M7 on a track clear of the
# top's M7 straps, and reaches the channel over the bank on M6.
dict set pin_lengths M7 0.069
proc over_bank {x} {
  set halo [expr {round($::bank_halo * $::dbu)}]
  foreach inst $::banks {
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo} {
      return 1
    }
  }
  return 0
}
proc under_strap {x} {
  lassign $::m7_strap width spacing pitch offset
  set layer [[ord::get_db_tech] findLayer M7]
  set clearance [expr {double([$layer getWidth]) / 2 / $::dbu + [$layer getSpacing] / double($::dbu)}]
  set position [expr {fmod(double($x) / $::dbu - $::core_left - $offset, $pitch)}]
  if {$position < 0} {
    set position [expr {$position + $pitch}]
  }
  return [expr {$position > $pitch - $clearance || $position < 2 * $width + $spacing + $clearance}]
}
proc spread_pin_map {rows} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set source_die {0 0 0 0}
  dict for {port row} $rows {
    lassign $row interface edge layer x y
    set source_die [list 0 0 [expr {max([lindex $source_die 2], $x)}] [expr {max([lindex $source_die 3], $y)}]]
  }
  set width [microns [$die xMax]]
  set height [microns [$die yMax]]
  set scale_x [expr {$width / [lindex $source_die 2]}]
  set scale_y [expr {$height / [lindex $source_die 3]}]
  # east end of each interface that is packed against the east end of its edge
  set east_end [dict create]
  set west_end [dict create]
  dict for {port row} $rows {
    lassign $row interface edge layer x y
    if {$interface in $::east_packed_interfaces} {
      dict set east_end $interface [expr {[dict exists $east_end $interface] ? max([dict get $east_end $interface], $x) : $x}]
      dict set west_end $interface [expr {[dict exists $west_end $interface] ? min([dict get $west_end $interface], $x) : $x}]
    }
  }
  # closer than in revision A where that keeps them over the east zone
  set east_scale [dict create]
  dict for {interface end} $east_end {
    set span [expr {$end - [dict get $west_end $interface]}]
    dict set east_scale $interface [expr {$span > 0 ? min(1.0, ($::east_width - 2 * $::east_packed_margin) / $span) : 1.0}]
  }
  # ports of an interface spread over its whole edge, in the order of their
  # index, those without an index in the middle
  set even_order [dict create]
  foreach interface $::edge_spread_interfaces {
    set indexed {}
    set plain {}
    dict for {port row} $rows {
      if {[lindex $row 0] ne $interface} {
        continue
      }
      if {[regexp {\[(\d+)\]$} $port -> index]} {
        lappend indexed [list $port $index]
      } else {
        lappend plain $port
      }
    }
    set ordered [lmap entry [lsort -integer -index 1 [lsort -index 0 $indexed]] {lindex $entry 0}]
    set ordered [linsert $ordered [expr {[llength $ordered] / 2}] {*}$plain]
    set position 0
    foreach port $ordered {
      dict set even_order $port [list $position [llength $ordered]]
      incr position
    }
  }
  # every pin of an evenly spread edge, in the order that the source map gives
  # them along it, at an even pitch over the whole edge
  set even_edge [dict create]
  foreach side $::even_spread_edges {
    set along_side {}
    dict for {port row} $rows {
      lassign $row interface edge layer x y
      if {$edge eq $side} {
        lappend along_side [list $port [expr {$edge in {west east} ? $y : $x}]]
      }
    }
    set along_side [lsort -real -index 1 [lsort -index 0 $along_side]]
    # Each lane keeps the places that the source map gives its pins, and its
    # pins without an index (valid and ready) take the middle ones: they
    # enable the lane's registers, which stand by the lane's data pins, and
    # from the end of a group tun_0_ready reached the egress's clock gate
    # 48 um away and 52 ps late at SS after routing (run t11).
    set slots [dict create]
    set members [dict create]
    set position 0
    foreach entry $along_side {
      set port [lindex $entry 0]
      set lane [expr {[regexp {^([a-z0-9]+_[0-9]+)_} $port -> prefix] ? $prefix : $port}]
      dict lappend slots $lane $position
      dict lappend members $lane $port
      incr position
    }
    dict for {lane ports} $members {
      set indexed {}
      set plain {}
      foreach port $ports {
        if {[regexp {\[\d+\]$} $port]} {
          lappend indexed $port
        } else {
          lappend plain $port
        }
      }
      set ordered [linsert $indexed [expr {[llength $indexed] / 2}] {*}$plain]
      foreach port $ordered slot [dict get $slots $lane] {
        dict set even_edge $port [list $slot [llength $along_side]]
      }
    }
  }
  set spread [dict create]
  set taken [dict create]
  dict for {port row} $rows {
    lassign $row interface edge layer x y
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set length [dict get $::pin_lengths $layer]
    if {$edge in {west east}} {
      set coordinates [$grid getGridY]
      if {[dict exists $even_edge $port]} {
        lassign [dict get $even_edge $port] position count
        set along [expr {$::even_spread_margin + ($position + 0.5) * ($height - 2 * $::even_spread_margin) / $count}]
      } else {
        set along [expr {$y * $scale_y}]
      }
      set x [expr {$edge eq "west" ? $length / 2 : $width - $length / 2}]
    } else {
      set coordinates [$grid getGridX]
      if {[dict exists $east_end $interface]} {
        set along [expr {$width - $::east_packed_margin - ([dict get $east_end $interface] - $x) * [dict get $east_scale $interface]}]
      } elseif {[dict exists $even_order $port]} {
        lassign [dict get $even_order $port] position count
        set along [expr {$::east_packed_margin + ($position + 0.5) * ($width - 2 * $::east_packed_margin) / $count}]
      } else {
        set along [expr {$x * $scale_x}]
      }
      set y [expr {$edge eq "south" ? $length / 2 : $height - $length / 2}]
    }
    set track [expr {round($along * $::dbu)}]
    if {$edge in {north south} && [over_bank $track]} {
      set layer $::pin_layer_over_banks
      set coordinates [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
      set length [dict get $::pin_lengths $layer]
      set y [expr {$edge eq "south" ? $length / 2 : $height - $length / 2}]
    }
    set best ""
    foreach coordinate $coordinates {
      if {[dict exists $taken "$layer $coordinate"] || ($layer eq $::pin_layer_over_banks && [under_strap $coordinate])} {
        continue
      }
      if {$best eq "" || abs($coordinate - $track) < abs($best - $track)} {
        set best $coordinate
      }
    }
    dict set taken "$layer $best" 1
    set along [format %.4f [microns $best]]
    if {$edge in {west east}} {
      dict set spread $port [list $interface $edge $layer [format %.4f $x] $along]
    } else {
      dict set spread $port [list $interface $edge $layer $along [format %.4f $y]]
    }
  }
  return $spread
}
if {[file exists $pin_map_top]} {
  set pin_rows [read_pin_map $pin_map_top]
  set pin_source $pin_map_top
} else {
  set pin_rows [spread_pin_map [read_pin_map $pin_map_source]]
  set pin_source "the edges of $pin_map_source"
}
check_pin_map $block $pin_rows $pin_source
dict for {port row} $pin_rows {
  place_pin_row $block $port $row
}
puts "[dict size $pin_rows] pins placed from $pin_source"

# power grid
# The top's straps run on M6 and M7 over everything; M5 straps and the rails
# stay in the channel and the zones. Each bank's M5 straps meet the M6 straps,
# and each register file's M4 rails get straps of their own as in the block.
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default V6 arrays break the cut spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master -orient {R0 MY} \
  -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_connect -grid banks -layers $bank_pdn_layers

define_pdn_grid -name metrics -voltage_domains CORE -macro -cells fakeregfile_128x64 -orient {R0 R180 MX MY} \
  -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
lassign $macro_m5_strap width spacing pitch offset
add_pdn_stripe -grid metrics -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid metrics -layers {M4 M5}
add_pdn_connect -grid metrics -layers {M5 M6}

pdngen

# floorplan figures
set report [open $report_dir/2_floorplan.rpt w]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts $report [format "top cells %.1f um2, top macros %.1f um2, banks %d x %.1f um2 synthesized, utilization %.2f %%" \
  $cell_area $macro_area $num_banks $bank_synth_area [expr {100 * $total_area / ($core_width * $core_height)}]]
puts $report [format "bank outline %.3f x %.3f um, %.1f %% of it synthesized area" $bank_width $bank_height \
  [expr {100 * $bank_synth_area / ($bank_width * $bank_height)}]]
puts $report [format "placed cells foretold at %.1f %% of the rows beside the banks" [expr {100 * $placed_density}]]
puts $report [format "west zone %.2f um (cells %.1f um2 synthesized, %.1f placed, path-metrics column from y = %.3f um), east zone %.2f um (cells %.1f um2, %.1f placed)" \
  $west_width $west_area $west_need $column_bottom $east_width $east_area $east_need]
foreach edges $channel_edges {
  lassign $edges left right
  puts $report [format "channel %.3f to %.3f um, %.3f um wide, cells %.1f um2 synthesized, %.1f placed" $left $right [expr {$right - $left}] $channel_area $channel_need]
}
foreach inst [lsort -command by_name [concat $metrics $banks]] {
  set box [$inst getBBox]
  puts $report [format "%-40s %-20s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

write_db $floorplan_database
write_def $flow_dir/2_floorplan.def
