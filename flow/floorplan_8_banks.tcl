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

# outline at the starting utilization of both levels, 2:1, on whole row pairs and sites
set total_area [expr {$cell_area + $macro_area + $num_banks * $bank_synth_area}]
set core_height [snap [expr {sqrt($total_area / $target_utilization / $aspect_ratio)}] [expr {2 * $row_height}] 0.0 up]
set core_width [snap [expr {$aspect_ratio * $core_height}] $site_width 0.0 up]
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

# west zone: the path-metrics copies as two stacks of two against the north
# edge, under the probe pins, pins facing east
set vertical_pitch 0.048
set vertical_offset 0.012
set horizontal_pitch 0.048
lassign [macro_size [lindex $metrics 0]] regfile_width regfile_height
set left $core_left
foreach pair {{0 1} {2 3}} {
  foreach index $pair level {1 2} {
    set bottom [snap [expr {$core_top - $level * $regfile_height - ($level - 1) * $stack_gap}] $horizontal_pitch 0.0 down]
    set x [expr {[snap [expr {$left + $regfile_width}] $vertical_pitch [expr {2 * $vertical_offset}] up] - $regfile_width}]
    place_macro -macro_name [[lindex $metrics $index] getName] -location [list $x $bottom] -orientation MY -exact
    [lindex $metrics $index] setPlacementStatus FIRM
    set right [expr {$x + $regfile_width}]
  }
  set left [expr {$right + $pin_channel}]
}
set west_width [expr {max($west_zone_min, $left - $core_left)}]

# east zone from its contents
set east_area 0.0
foreach module $east_zone_modules {
  foreach inst [unit_cells $block $module] {
    set master [$inst getMaster]
    set east_area [expr {$east_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set east_width [expr {max($east_zone_min, $east_area / ($core_height * $east_zone_density))}]

# Bank columns between the zones, an even bank south and the next odd one
# north, on the grid that keeps each bank's M5 pins on the top's M5 tracks and
# its straps on M7's. The gaps between columns are kept narrow, and the east
# zone takes the rest, which must hold its contents.
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_grid 0.192
set bank_gap [snap $bank_gap_min $bank_grid 0.0 up]
set first_left [snap [expr {$core_left + $west_width}] $bank_grid 0.0 up]
set banks_right [expr {$first_left + $bank_columns * $bank_width + ($bank_columns - 1) * $bank_gap}]
set east_width [expr {$core_right - $banks_right}]
set channel_height [expr {$core_height - 2 * $bank_height}]
set east_room [expr {($east_width - $bank_halo) * $core_height + $channel_height * $bank_width}]
if {$east_width < $east_zone_min || $east_area > $east_zone_density * $east_room} {
  error [format "the east zone comes to %.2f um, and with the channel's east end %.1f um2 for contents of %.1f um2, beside a west zone of %.2f um and banks %.3f um wide" \
    $east_width $east_room $east_area $west_width $bank_width]
}
if {$channel_height < 2 * $bank_halo + 4 * $row_height} {
  error [format "the channel between the bank rows is %.2f um high" $channel_height]
}
set first_left [snap [expr {$core_left + $west_width}] $bank_grid 0.0 up]
set south_bottom $core_bottom
set north_bottom [expr {$core_top - $bank_height}]
for {set column 0} {$column < $bank_columns} {incr column} {
  set x [expr {$first_left + $column * ($bank_width + $bank_gap)}]
  foreach row {south north} index [list [expr {2 * $column}] [expr {2 * $column + 1}]] bottom [list $south_bottom $north_bottom] {
    place_macro -macro_name [$bank($index) getName] -location [list $x $bottom] -orientation $bank_orientation($row) -exact
    $bank($index) setPlacementStatus FIRM
  }
}

# rows outside the banks only, so the channel, the gaps and the zones take the top's cells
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
# tracks, and its pin table is then the input.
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
  set spread [dict create]
  dict for {port row} $rows {
    lassign $row interface edge layer x y
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set length [dict get $::pin_lengths $layer]
    if {$edge in {west east}} {
      set coordinates [$grid getGridY]
      set along [expr {$y * $scale_y}]
      set x [expr {$edge eq "west" ? $length / 2 : $width - $length / 2}]
    } else {
      set coordinates [$grid getGridX]
      set along [expr {$x * $scale_x}]
      set y [expr {$edge eq "south" ? $length / 2 : $height - $length / 2}]
    }
    set track [expr {round($along * $::dbu)}]
    set best [lindex $coordinates 0]
    foreach coordinate $coordinates {
      if {abs($coordinate - $track) < abs($best - $track)} {
        set best $coordinate
      }
    }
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

define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master -orient {R0 MX} \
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
puts $report [format "west zone %.2f um, east zone %.2f um (contents %.1f um2), gaps %.3f um, channel %.3f um" \
  $west_width $east_width $east_area $bank_gap $channel_height]
foreach inst [lsort -command by_name [concat $metrics $banks]] {
  set box [$inst getBBox]
  puts $report [format "%-40s %-20s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

write_db $floorplan_database
write_def $flow_dir/2_floorplan.def
