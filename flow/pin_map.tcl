# pin maps of both revisions
set pin_map_a [expr {[info exists ::env(PIN_MAP_A)] ? $::env(PIN_MAP_A) : "doc/pins_revision_a.csv"}]
set pin_map_b [expr {[info exists ::env(PIN_MAP_B)] ? $::env(PIN_MAP_B) : "doc/pins_revision_b.csv"}]

# Pin length across the edge, as release 1.0 has it: the least length that
# meets the layer's minimum area at its width. The width is the layer's own.
set pin_lengths {M4 0.084 M5 0.084 M6 0.069}

# rows by port, comment lines skipped
proc read_pin_map {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set columns port,interface,edge,layer,x_um,y_um
  set header 0
  set rows [dict create]
  foreach line $lines {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {!$header} {
      if {$line ne $columns} {
        error "pin map $path: first row '$line', expected the columns $columns"
      }
      set header 1
      continue
    }
    set fields [split $line ,]
    lassign $fields port interface edge layer x y
    if {[llength $fields] != 6 || $edge ni {west east south north} || ![string is double -strict $x] || ![string is double -strict $y]} {
      error "pin map $path: unreadable row '$line'"
    }
    if {[dict exists $rows $port]} {
      error "pin map $path: a second row for $port"
    }
    dict set rows $port [lrange $fields 1 end]
  }
  if {[dict size $rows] == 0} {
    error "pin map $path holds no pin"
  }
  return $rows
}

# Every signal port has a row and every row a port. A pin lies against the
# edge that its row names, with its centre half its length inside the die, on
# a layer whose tracks cross that edge, and on one of those tracks.
proc check_pin_map {block rows path} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  set problems {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $rows [$bterm getName]]} {
      lappend problems "port [$bterm getName] is missing from the table"
    }
  }
  dict for {port row} $rows {
    lassign $row interface edge layer_name x y
    if {[$block findBTerm $port] eq "NULL"} {
      lappend problems "row $port has no port"
      continue
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || ![dict exists $::pin_lengths $layer_name]} {
      lappend problems "pin $port is on $layer_name, which is no pin layer"
      continue
    }
    set length [expr {round([dict get $::pin_lengths $layer_name] * $dbu)}]
    set width [$layer getWidth]
    if {$edge in {west east}} {
      set direction HORIZONTAL
      set along $y
      set across $x
      lassign [list [$die yMin] [$die yMax] [$die xMin] [$die xMax]] low high inner outer
    } else {
      set direction VERTICAL
      set along $x
      set across $y
      lassign [list [$die xMin] [$die xMax] [$die yMin] [$die yMax]] low high inner outer
    }

    # on a track of the layer
    set grid [$block findTrackGrid $layer]
    set position [expr {$along * $dbu}]
    set track [expr {round($position)}]
    if {[$layer getDirection] ne $direction || $grid eq "NULL"} {
      lappend problems "pin $port on the $edge edge is on $layer_name, whose tracks run along that edge"
      continue
    }
    if {![info exists ::pin_tracks($layer_name)]} {
      set coordinates [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
      foreach coordinate $coordinates {
        set ::pin_tracks($layer_name,$coordinate) 1
      }
      set ::pin_tracks($layer_name) [llength $coordinates]
    }
    if {abs($position - $track) > 1e-3 || ![info exists ::pin_tracks($layer_name,$track)] \
      || $track - $width / 2 < $low || $track + $width / 2 > $high} {
      lappend problems [format "pin %s at %s = %s um is off the %s tracks" $port [expr {$direction eq "HORIZONTAL" ? "y" : "x"}] $along $layer_name]
    }

    # outer end on the die edge
    set centre [expr {2 * $across * $dbu}]
    set expected [expr {$edge in {west south} ? 2 * $inner + $length : 2 * $outer - $length}]
    if {abs($centre - $expected) > 1e-3} {
      lappend problems [format "pin %s at %s = %s um is off the %s edge, where its centre lies at %.4f um" \
        $port [expr {$direction eq "HORIZONTAL" ? "x" : "y"}] $across $edge [expr {$expected / 2.0 / $dbu}]]
    }
  }
  if {[llength $problems] > 0} {
    if {[llength $problems] > 20} {
      set problems [concat [lrange $problems 0 19] [list "and [expr {[llength $problems] - 20}] more"]]
    }
    error "pin map $path does not fit the design:\n[join $problems \n]"
  }
}

# place_pin draws a pin of an even number of database units around the
# rounded centre, so an M6 pin of 69 nm comes out 1 nm too long. Such a pin is
# drawn again at the size and place of its row.
proc place_pin_row {block port row} {
  set dbu [$block getDbUnitsPerMicron]
  lassign $row interface edge layer_name x y
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set length [expr {round([dict get $::pin_lengths $layer_name] * $dbu)}]
  set width [$layer getWidth]
  lassign [expr {$edge in {west east} ? [list $length $width] : [list $width $length]}] size_x size_y
  place_pin -pin_name $port -layer $layer_name -location [list $x $y] \
    -pin_size [list [expr {double($size_x) / $dbu}] [expr {double($size_y) / $dbu}]]
  set left [expr {(round(2 * $x * $dbu) - $size_x) / 2}]
  set bottom [expr {(round(2 * $y * $dbu) - $size_y) / 2}]
  set shape [list $left $bottom [expr {$left + $size_x}] [expr {$bottom + $size_y}]]
  set bpin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $shape} {
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$shape
  }
}
