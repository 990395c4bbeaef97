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

# Pins sit on the west edge of an unflipped macro. x is chosen so that the pin
# shape covers an M5 track, and y so that pins lie on M4 tracks. The macro is
# then moved east or west, as given, one track at a time until its pin edge is
# clear of the M5 strap pairs, which would take the tracks in front of the
# pins, and a strap pair stands over the first rows past its halo. The rows
# there hold the memory clock buffer and the drivers of the pins, and rails
# that run from a strap pair hidden in the halo dropped over 1 % to the next.
set vertical_pitch 0.048
set vertical_offset 0.012
set horizontal_pitch 0.048
lassign $m5_strap strap_width strap_spacing strap_pitch strap_offset
set strap_from [expr {$strap_offset - $strap_width / 2 - $strap_clearance}]
set strap_to [expr {$strap_offset + $strap_width * 1.5 + $strap_spacing + $strap_clearance}]
# the pair stands this far past the halo, so that the rails reach under its vias
set strap_inset 0.3
set strap_reach 1.3
proc strap_phase {x offset} {
  set phase [expr {fmod($x - $::core_left - $offset, $::strap_pitch)}]
  return [expr {$phase < 0 ? $phase + $::strap_pitch : $phase}]
}
proc place_fixed {inst left bottom orientation shift} {
  lassign [macro_size $inst] width height
  set step [expr {$shift eq "east" ? $::vertical_pitch : -$::vertical_pitch}]
  set faces_east [expr {$orientation in {MY R180}}]
  if {$faces_east} {
    set left [expr {[snap [expr {$left + $width}] $::vertical_pitch [expr {2 * $::vertical_offset}] [expr {$step > 0 ? "up" : "down"}]] - $width}]
  } else {
    set left [snap $left $::vertical_pitch 0.0 [expr {$step > 0 ? "up" : "down"}]]
  }
  set span [expr {$::strap_to - $::strap_from}]
  set last_strap [expr {$::strap_offset + $::strap_width + $::strap_spacing}]
  for {set tries 0} {$tries <= $::strap_pitch / $::vertical_pitch} {incr tries} {
    set edge [expr {$faces_east ? $left + $width : $left}]
    set clear [expr {[strap_phase $edge $::strap_from] >= $span}]
    if {$faces_east} {
      set ahead [expr {$::strap_pitch - [strap_phase [expr {$edge + $::macro_halo}] $::strap_offset]}]
    } else {
      set ahead [strap_phase [expr {$edge - $::macro_halo}] $last_strap]
    }
    set covered [expr {$ahead >= $::strap_inset && $ahead <= $::strap_reach}]
    if {$clear && $covered} {
      place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      return [[$inst getBBox] xMin]
    }
    set left [expr {$left + $step}]
  }
  error "no place for [$inst getName] within a strap pitch of its pin edge"
}
set south_bottom [snap $core_bottom $horizontal_pitch 0.0 up]

# West edge, the downlink's own, both macros facing east into the downlink
# logic. The configuration macro takes its address and write enable straight
# from the downlink ports, so it stands under them, below the band of rows
# along the north edge; the live state, addressed from the pipeline, stands
# at the south edge.
lassign [macro_size $bank_macro(config)] config_width config_height
lassign [macro_size $bank_macro(live_downlink)] regfile_width regfile_height
place_fixed $bank_macro(live_downlink) $core_left $south_bottom $macro_orientation(live_downlink) east
set config_bottom [snap [expr {$south_bottom + $regfile_height + 2 * $macro_halo}] $horizontal_pitch 0.0 up]
place_fixed $bank_macro(config) $core_left $config_bottom $macro_orientation(config) east

# East edge, the uplink's own: the slot macro faces west, and the uplink live
# state faces it across a channel of rows that serves both pin edges.
lassign [macro_size $bank_macro(slots)] slots_width slots_height
# the macros stand on the die's south edge, so a halo is needed only toward the rows
if {$south_bottom + $slots_height + $macro_halo_y + 2 * $row_height > $core_height} {
  error "the core height $core_height um does not hold the slot macro of $slots_height um with its halo and a row pair"
}
set slots_left [place_fixed $bank_macro(slots) [expr {$core_right - $slots_width}] $south_bottom $macro_orientation(slots) west]
place_fixed $bank_macro(live_uplink) [expr {[microns $slots_left] - $facing_channel - $regfile_width}] $south_bottom $macro_orientation(live_uplink) west
set channel_width [expr {[microns $slots_left] - [microns [[$bank_macro(live_uplink) getBBox] xMax]]}]
set logic_width [expr {[microns [[$bank_macro(live_uplink) getBBox] xMin]] - [microns [[$bank_macro(live_downlink) getBBox] xMax]]}]
foreach {name width} [list "pin channel" $channel_width "downlink logic" $logic_width] {
  if {$width - 2 * $macro_halo < $row_min_width} {
    error [format "the %s is %.2f um wide, too narrow for rows of %.1f um between halos" $name $width $row_min_width]
  }
}

# Rows narrower than the least tapped piece are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo_y -row_min_width $row_min_width
set_routing_layers -signal $signal_layers -clock $clock_layers

# the rails of the rows over the slot macro join the straps over it to the grid
set slots_box [$bank_macro(slots) getBBox]
set rows_over_slots 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$slots_box yMax] && [$box xMin] <= [$slots_box xMin] && [$box xMax] >= [$slots_box xMax]} {
    incr rows_over_slots
  }
}
if {$rows_over_slots == 0} {
  error "no row spans the slot macro above it, so the straps over that macro join the grid nowhere"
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

# no pin over the slot macro or its halo
set covered_from [expr {[microns [$slots_box xMin]] - $macro_halo}]
set covered_to [expr {[microns [$slots_box xMax]] + $macro_halo}]
dict for {port row} $pin_rows {
  set x [lindex $row 3]
  if {$x > $covered_from && $x < $covered_to} {
    error [format "pin table %s: %s at x %.3f um lies over the slot macro, %.3f to %.3f um with its halo" $pin_table_file $port $x $covered_from $covered_to]
  }
}

# The rows under the pins would fill with port buffers and leave the port nets
# no horizontal track, so the placer keeps cells out of them. The blockage is
# soft, because the taps and end caps in those rows must stay legal under it.
set band [odb::dbBlockage_create $block 0 [expr {round(($core_top - $pin_band_depth) * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]]
$band setSoft

source flow/pdn_bank.tcl

# floorplan figures
set report [open $report_dir/2_floorplan.rpt w]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.2f %%" $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "pin channel %.2f um, downlink logic %.2f um between macros" $channel_width $logic_width]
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
