source flow/settings.tcl
source flow/hierarchy.tcl
set_thread_count $threads
file mkdir $report_dir

# netlist and libraries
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

# snap to a grid of pitch, offset, given in microns
proc snap {value pitch {offset 0.0} {mode round}} {
  set steps [expr {($value - $offset) / $pitch}]
  set steps [expr {$mode eq "down" ? floor($steps + 1e-6) : ($mode eq "up" ? ceil($steps - 1e-6) : round($steps))}]
  return [expr {$steps * $pitch + $offset}]
}

# outline
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
foreach {size step} [list $core_width $site_width $core_height [expr {2 * $row_height}] \
  $die_width $die_grid $die_height [expr {2 * $row_height}]] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "the outline, core $core_width x $core_height um in a die $die_width x $die_height um, is off the grid of $step um"
  }
}
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $track_script

# macros by master and unit
foreach inst $macros {
  set name [plain_name [$inst getName]]
  set master [[$inst getMaster] getName]
  switch -glob -- $master,$name {
    fakeram_256x128,uplink.* {set role slots}
    fakeregfile_128x64,uplink.* {set role live_uplink}
    fakeram_256x64,downlink.* {set role config}
    fakeregfile_128x64,downlink.* {set role live_downlink}
    default {error "macro $name of master $master has no place in the bank"}
  }
  if {[info exists bank_macro($role)]} {
    error "a second $role macro, $name"
  }
  set bank_macro($role) $inst
}
foreach role {slots live_uplink config live_downlink} {
  if {![info exists bank_macro($role)]} {
    error "the bank has no $role macro"
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Pins sit on the west edge of an unflipped macro, so every macro is mirrored
# and faces east. x is chosen so that the pin shape covers an M5 track, and y
# so that pins lie on M4 tracks. The macro is then moved east one track at a
# time until its pin edge is clear of the M5 strap pairs, which would take the
# tracks in front of the pins, and a strap pair stands over the first rows past
# its halo. The rows there hold the memory clock buffer and the drivers of the
# pins, and rails fed from one strap pair alone drop the most.
set vertical_pitch 0.048
set vertical_offset 0.012
set horizontal_pitch 0.048
lassign $m5_strap strap_width strap_spacing strap_pitch strap_offset
set strap_from [expr {$strap_offset - $strap_width / 2 - $strap_clearance}]
set strap_to [expr {$strap_offset + $strap_width * 1.5 + $strap_spacing + $strap_clearance}]
# distance of the pair past the halo, at least enough for the rails to reach
# under its vias
set strap_inset 0.3
set strap_reach 3.5
proc strap_phase {x offset} {
  set phase [expr {fmod($x - $::core_left - $offset, $::strap_pitch)}]
  return [expr {$phase < 0 ? $phase + $::strap_pitch : $phase}]
}
proc place_facing_east {inst left bottom} {
  lassign [macro_size $inst] width height
  set left [expr {[snap [expr {$left + $width}] $::vertical_pitch [expr {2 * $::vertical_offset}] up] - $width}]
  set span [expr {$::strap_to - $::strap_from}]
  for {set tries 0} {$tries <= $::strap_pitch / $::vertical_pitch} {incr tries} {
    set edge [expr {$left + $width}]
    set clear [expr {[strap_phase $edge $::strap_from] >= $span}]
    set ahead [expr {$::strap_pitch - [strap_phase [expr {$edge + $::macro_halo}] $::strap_offset]}]
    if {$clear && $ahead >= $::strap_inset && $ahead <= $::strap_reach} {
      place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation MY -exact
      $inst setPlacementStatus FIRM
      return [microns [[$inst getBBox] xMax]]
    }
    set left [expr {$left + $::vertical_pitch}]
  }
  error "no place for [$inst getName] within a strap pitch of its pin edge"
}
foreach role {config live_downlink live_uplink slots} {
  if {$macro_orientation($role) ne "MY"} {
    error "the $role macro is in $macro_orientation($role), but its pins must face east"
  }
}

# West column, south to north: the slot macro on the south edge beside the
# uplink and release pins, the two register files, then the configuration
# macro on the north edge beside the downlink pins. The uplink live state
# stands against the west edge and faces the channel of rows between the
# register files. The downlink live state, whose read feeds the forward loop,
# faces the main rows directly.
lassign [macro_size $bank_macro(slots)] slots_width slots_height
lassign [macro_size $bank_macro(config)] config_width config_height
lassign [macro_size $bank_macro(live_uplink)] regfile_width regfile_height
set config_bottom [snap [expr {$core_top - $config_height}] $horizontal_pitch 0.0 down]
set regfile_bottom [snap [expr {$config_bottom - 2 * $macro_halo_y - $register_band - $regfile_height}] $horizontal_pitch 0.0 down]
set band_under_registers [expr {$regfile_bottom - $macro_halo_y - ($core_bottom + $slots_height + $macro_halo_y)}]
if {$band_under_registers < 2 * $row_height} {
  error [format "the core height %.3f um leaves %.2f um of rows between the slot macro and the register files" $core_height $band_under_registers]
}
set column_right [place_facing_east $bank_macro(slots) $core_left $core_bottom]
set column_right [expr {max($column_right, [place_facing_east $bank_macro(config) $core_left $config_bottom])}]
set uplink_right [place_facing_east $bank_macro(live_uplink) $core_left $regfile_bottom]
set downlink_right [place_facing_east $bank_macro(live_downlink) [expr {$uplink_right + 2 * $macro_halo + $register_channel}] $regfile_bottom]
set channel_width [expr {[microns [[$bank_macro(live_downlink) getBBox] xMin]] - $uplink_right - 2 * $macro_halo}]
foreach {name width} [list "register channel" $channel_width \
  "logic beside the register files" [expr {$core_right - $downlink_right - $macro_halo}] \
  "logic beside the column" [expr {$core_right - $column_right - $macro_halo}]] {
  if {$width < $row_min_width} {
    error [format "the %s is %.2f um wide, too narrow for rows of %.1f um" $name $width $row_min_width]
  }
}

# Rows narrower than the least tapped piece are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo_y -row_min_width $row_min_width
set_routing_layers -signal $signal_layers -clock $clock_layers

# every macro pin edge has rows in front of it
foreach role {config live_downlink live_uplink slots} {
  set box [$bank_macro($role) getBBox]
  set rows_ahead 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= [$box xMax] && [$row_box xMin] - [$box xMax] <= round($pin_reach * $dbu) \
      && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      incr rows_ahead
    }
  }
  if {$rows_ahead == 0} {
    error "no row lies within $pin_reach um in front of the pins of the $role macro"
  }
}

# pins from the bank's pin table
source flow/pin_map.tcl
set pin_rows [read_pin_map $pin_table_file]
check_pin_map $block $pin_rows $pin_table_file
dict for {port row} $pin_rows {
  if {[lindex $row 1] ne $pin_edge || [lindex $row 2] ne $pin_layer} {
    error "pin table $pin_table_file: $port is on the [lindex $row 1] edge on [lindex $row 2], not on the $pin_edge edge on $pin_layer"
  }
  place_pin_row $block $port $row
}
puts "[dict size $pin_rows] pins placed from $pin_table_file"

# The rows along the pins would fill with port buffers and leave the port nets
# no M4 track, so the placer keeps cells out of them. The blockage is soft,
# because the taps and end caps in those rows must stay legal under it.
set band [odb::dbBlockage_create $block [expr {round(($core_right - $pin_band_depth) * $dbu)}] \
  [expr {round($core_bottom * $dbu)}] [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]]
$band setSoft

source flow/pdn_bank.tcl

# floorplan figures
set report [open $report_dir/2_floorplan.rpt w]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.2f %%" $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "register channel %.2f um, rows under the register files %.2f um, logic beside the column %.2f um" \
  $channel_width $band_under_registers [expr {$core_right - $column_right - $macro_halo}]]
foreach role {config live_downlink live_uplink slots} {
  set inst $bank_macro($role)
  set box [$inst getBBox]
  puts $report [format "%-14s %-40s %-20s %-4s %9.3f %9.3f %9.3f %9.3f" $role [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

write_db $floorplan_database

# The abstract is written at once, so that the top level can be floorplanned
# before the bank is placed; the hand-off writes it again from the final layout.
file mkdir $flow_dir/handoff
write_abstract_lef -bloat_occupied_layers $flow_dir/handoff/$design.lef
