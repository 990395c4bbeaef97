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

# banks, the channel between their rows and the gaps between their columns
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [$inst getBBox]
  }
}
set south_top [$core yMin]
set north_bottom [$core yMax]
set edges {}
foreach box $banks {
  if {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
  lappend edges [list [$box xMin] [$box xMax]]
}
set edges [lsort -unique -integer -index 0 $edges]
set cuts {}
set west_edge [lindex $edges 0 0]
set east_edge [lindex $edges end 1]
lappend cuts [list "west zone | column 0" $west_edge $west_edge]
for {set column 0} {$column < [llength $edges] - 1} {incr column} {
  lappend cuts [list "column $column | column [expr {$column + 1}]" [lindex $edges $column 1] [lindex $edges [expr {$column + 1}] 0]]
}
lappend cuts [list "column [expr {[llength $edges] - 1}] | east zone" $east_edge $east_edge]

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
set channel_nets 0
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
    lassign $cut name x0 x1
    set middle [expr {($x0 + $x1) / 2}]
    if {$low < $middle && $high > $middle} {
      dict incr crossings $name
    }
  }
}

# report
set report [open $report_dir/2_floorplan_tracks.rpt w]
puts $report "database $database, $placed signal nets with placed pins"
puts $report [format "channel %.3f um high, from y = %.3f to %.3f um" [microns [expr {$north_bottom - $south_top}]] [microns $south_top] [microns $north_bottom]]
puts $report [format "%-24s %8s %6s | %-30s | %-30s | %6s %6s" cut width bits "channel M2 M4 M6 (free/all)" "over banks M6 (free/all)" free use]
foreach cut $cuts {
  lassign $cut name x0 x1
  set middle [expr {($x0 + $x1) / 2}]
  set window [expr {round(2.7 * $dbu)}]
  set channel_text {}
  set total 0
  foreach layer $channel_signal_layers {
    lassign [free_tracks $layer $south_top $north_bottom [expr {$middle - $window}] [expr {$middle + $window}]] all free
    lappend channel_text "$free/$all"
    incr total $free
  }
  set bank_text {}
  foreach layer $over_bank_layers {
    lassign [free_tracks $layer [$core yMin] $south_top [expr {$middle - $window}] [expr {$middle + $window}]] all_south free_south
    lassign [free_tracks $layer $north_bottom [$core yMax] [expr {$middle - $window}] [expr {$middle + $window}]] all_north free_north
    lappend bank_text "[expr {$free_south + $free_north}]/[expr {$all_south + $all_north}]"
    incr total [expr {$free_south + $free_north}]
  }
  set bits [dict get $crossings $name]
  puts $report [format "%-24s %8.3f %6d | %-30s | %-30s | %6d %5.1f%%" $name [microns [expr {$x1 - $x0}]] $bits [join $channel_text " "] [join $bank_text " "] $total [expr {100.0 * $bits / max($total, 1)}]]
}
close $report
