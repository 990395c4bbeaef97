source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set database [expr {[info exists ::env(TRACKS_DATABASE)] ? $::env(TRACKS_DATABASE) : $floorplan_database}]
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Cuts west to east through the row: the middle of each bank, where only
# the top's M6 passes over the bank, the middle of each channel, where the
# channel's own horizontal layers pass as well, and each pair of banks that
# stand back to back.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set boxes [lsort -integer -index 0 $boxes]
set cuts {}
set previous ""
foreach entry $boxes {
  lassign $entry left right name
  regexp {bank\\?\[(\d+)\\?\]} $name -> index
  if {$previous ne ""} {
    lassign $previous previous_right previous_index
    if {$left - $previous_right > 2 * $bank_halo * $dbu} {
      lappend cuts [list "channel $previous_index | $index" [expr {($previous_right + $left) / 2}] over_channel]
    } else {
      lappend cuts [list "banks $previous_index | $index" $left over_banks]
    }
  }
  lappend cuts [list "bank $index" [expr {($left + $right) / 2}] over_banks]
  set previous [list $right $index]
}
# Supply shapes by layer, each widened by the layer's spacing, with the via
# stacks' landing shapes. A track is free where no such shape covers it.
set blockers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set shapes [$box getViaBoxes]
      } else {
        set shapes [list $box]
      }
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        dict lappend blockers [$layer getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

# horizontal tracks of a layer between low and high in y, free from x0 to x1
proc free_tracks {layer_name low high x0 x1} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set boxes {}
  if {[dict exists $::blockers $layer_name]} {
    foreach box [dict get $::blockers $layer_name] {
      lassign $box left bottom right top
      if {$right > $x0 && $left < $x1 && $top > $low && $bottom < $high} {
        lappend boxes $box
      }
    }
  }
  set all 0
  set free 0
  foreach y [$grid getGridY] {
    if {$y - $half < $low || $y + $half > $high} {
      continue
    }
    incr all
    set blocked 0
    foreach box $boxes {
      lassign $box left bottom right top
      if {$y + $half > $bottom && $y - $half < $top} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr free
    }
  }
  return [list $all $free]
}

# net crossings at each cut, from the placed pins of every signal net
set placed 0
set crossings [dict create]
foreach cut $cuts {
  dict set crossings [lindex $cut 0] 0
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMax] > [$box xMin]} {
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  incr placed
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  foreach cut $cuts {
    lassign $cut name x
    if {$low < $x && $high > $x} {
      dict incr crossings $name
    }
  }
}

# report
set window [expr {round(2.7 * $dbu)}]
set report [open $report_dir/2_floorplan_tracks.rpt w]
puts $report "database $database, $placed signal nets with placed pins"
puts $report [format "%-18s %9s %6s | %-26s | %6s %6s" cut x_um bits "free/all by layer" free use]
set worst ""
foreach cut $cuts {
  lassign $cut name x kind
  set layers [expr {$kind eq "over_banks" ? $over_bank_layers : $channel_signal_layers}]
  set text {}
  set total 0
  foreach layer $layers {
    lassign [free_tracks $layer [$core yMin] [$core yMax] [expr {$x - $window}] [expr {$x + $window}]] all free
    lappend text "$layer $free/$all"
    incr total $free
  }
  set bits [dict get $crossings $name]
  set use [expr {100.0 * $bits / max($total, 1)}]
  if {$worst eq "" || $use > [lindex $worst 1]} {
    set worst [list $name $use $bits $total]
  }
  puts $report [format "%-18s %9.3f %6d | %-26s | %6d %5.1f%%" $name [microns $x] $bits [join $text " "] $total $use]
}
puts $report [format "worst cut %s: %d bits on %d free tracks, %.1f %%" [lindex $worst 0] [lindex $worst 2] [lindex $worst 3] [lindex $worst 1]]
close $report
