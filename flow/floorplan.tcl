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

# outline from the synthesized area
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
foreach {size step} [list $core_width $site_width $core_height [expr {2 * $row_height}]] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "the outline $core_width x $core_height um is off the grid of $step um"
  }
}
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

# macros by master and hierarchy
set metrics {}
foreach inst $macros {
  set name [plain_name [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {bank[_\[]?(\d+)} $name -> bank]} {
    switch $master {
      fakeram_256x128 {lappend bank_slots($bank) $inst}
      fakeram_256x64 {lappend bank_config($bank) $inst}
      fakeregfile_128x64 {lappend bank_live($bank) $inst}
      default {error "macro $name of master $master has no place in a bank column"}
    }
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend metrics $inst
  } else {
    error "macro $name of master $master is outside every bank"
  }
}
proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}
if {[llength $metrics] != 4} {
  error "found [llength $metrics] path-metrics macros, expected 4"
}
set metrics [lsort -command by_name $metrics]
for {set bank 0} {$bank < $num_banks} {incr bank} {
  foreach {role count} {slots 1 config 1 live 2} {
    set list [expr {[info exists bank_${role}($bank)] ? [set bank_${role}($bank)] : {}}]
    if {[llength $list] != $count} {
      error "bank $bank has [llength $list] $role macros, expected $count"
    }
  }
  set bank_live($bank) [lsort -command by_name $bank_live($bank)]
}
if {[llength [array names bank_slots]] != $num_banks} {
  error "found [llength [array names bank_slots]] banks, expected $num_banks"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Pins sit on the west edge of an unflipped macro. x is chosen so that the pin
# shape covers an M5 track, and y so that pins lie on M4 tracks; neither may
# flip the macro upside down, which would move its pins off the M4 tracks.
set vertical_pitch 0.048
set vertical_offset 0.012
set horizontal_pitch 0.048

# A pin edge that falls under an M5 supply strap pair gets the pair's M4 vias
# on the rail ends next to the pins and loses the M5 tracks in front of them,
# so such a macro is moved east until its pin edge clears the pair.
lassign $m5_strap strap_width strap_spacing strap_pitch strap_offset
set strap_from [expr {$strap_offset - $strap_width / 2 - $strap_clearance}]
set strap_to [expr {$strap_offset + $strap_width * 1.5 + $strap_spacing + $strap_clearance}]
proc place_fixed {inst left bottom orientation} {
  lassign [macro_size $inst] width height
  foreach pass {snap clear} {
    if {$orientation in {MY R180}} {
      set left [expr {[snap [expr {$left + $width}] $::vertical_pitch [expr {2 * $::vertical_offset}] up] - $width}]
      set edge [expr {$left + $width}]
    } else {
      set left [snap $left $::vertical_pitch 0.0 up]
      set edge $left
    }
    set phase [expr {fmod($edge - $::core_left - $::strap_from, $::strap_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $::strap_pitch}]
    }
    set span [expr {$::strap_to - $::strap_from}]
    if {$pass eq "snap" && $phase < $span} {
      set left [expr {$left + $span - $phase}]
    }
  }
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [microns [[$inst getBBox] xMax]]
}
proc north_bottom {height {stack 1}} {
  return [snap [expr {$::core_top - $stack * $height}] $::horizontal_pitch 0.0 down]
}
set south_bottom [snap $core_bottom $horizontal_pitch 0.0 up]

# west zone: path metrics, two stacks
lassign [macro_size [lindex $metrics 0]] regfile_width regfile_height
set west_width [expr {2 * $regfile_width + $pin_channel}]
set left $core_left
foreach role {metrics_west metrics_east} pair {{0 1} {2 3}} {
  set stack_left($role) $left
  foreach index $pair level {1 2} {
    set bottom [expr {[north_bottom $regfile_height $level] - ($level - 1) * $stack_gap}]
    set right [place_fixed [lindex $metrics $index] $left $bottom $macro_orientation($role)]
  }
  set left [expr {$right + $pin_channel}]
}
set west_right $right

# east zone from its contents
set east_area 0.0
foreach module $east_zone_modules {
  foreach inst [unit_cells $block $module] {
    set master [$inst getMaster]
    set east_area [expr {$east_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set east_width [expr {max($revision_b_stretch, $east_area / ($core_height * $east_zone_density))}]

# Bank columns, west to east in bank order. The slot macro faces its live-state
# stack across the bank's own channel, which takes all the width the pitch
# leaves over a gap of one narrow channel in front of the path-metrics pins and
# between columns. Two pin edges then face each other across about 20 um of
# bank logic at 4 banks, and across the narrow channel only at 8 banks.
lassign [macro_size $bank_slots(0)] slots_width slots_height
set bank_pitch [expr {($core_width - $west_width - $pin_channel - $east_width) / $num_banks}]
if {$bank_pitch < $bank_pitch_min} {
  error [format "bank pitch %.2f um is below %.1f um at %d banks" $bank_pitch $bank_pitch_min $num_banks]
}
set bank_channel [expr {max($pin_channel, $bank_pitch - $slots_width - $regfile_width - $pin_channel)}]
set column_gap [expr {$bank_pitch - $slots_width - $regfile_width - $bank_channel}]
for {set bank 0} {$bank < $num_banks} {incr bank} {
  set left [expr {$west_right + $pin_channel + $bank * $bank_pitch}]
  set slots_right [place_fixed $bank_slots($bank) $left [north_bottom $slots_height] $macro_orientation(slots)]
  set live_left [expr {$slots_right + $bank_channel}]
  foreach inst $bank_live($bank) level {1 2} {
    place_fixed $inst $live_left [expr {[north_bottom $regfile_height $level] - ($level - 1) * $stack_gap}] $macro_orientation(live)
  }
  place_fixed $bank_config($bank) $left $south_bottom $macro_orientation(config)
}

# Rows narrower than the least tapped piece are dropped, which also keeps the
# pin channels and the gaps between columns free of cells.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
set_routing_layers -signal $signal_layers -clock $clock_layers

# pins from the chip's pin map of revision A
source flow/pin_map.tcl
set pin_rows [read_pin_map $pin_map_a]
check_pin_map $block $pin_rows $pin_map_a
dict for {port row} $pin_rows {
  place_pin_row $block $port $row
}
puts "[dict size $pin_rows] pins placed from $pin_map_a"

source flow/pdn.tcl

# floorplan figures
set report [open $report_dir/2_floorplan.rpt w]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.2f %%" $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "west zone %.2f um, east zone %.2f um (contents %.1f um2), bank pitch %.2f um, bank channel %.2f um, column gap %.2f um" $west_width $east_width $east_area $bank_pitch $bank_channel $column_gap]
foreach inst [lsort -command by_name $macros] {
  set box [$inst getBBox]
  puts $report [format "%-50s %-20s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

write_db $floorplan_database
